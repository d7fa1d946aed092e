// OCC pulse simulation bench

`timescale 1ps/1ps

module occ_pulse_tb;

  localparam int CORE = 0;
  localparam int TX = 1;
  localparam int RING = 2;
  localparam int SOURCE_CORE = 3;
  localparam int SOURCE_TX = 4;
  localparam int SOURCE_RING = 5;
  localparam int SOURCE_SCAN = 6;
  localparam int EDGES = 4096;

  // Drive the tester's shift waveform
  // scan_en changes 4 ns after scan_clk falls, the latest that the tester may (integration notes, What the tester
  // must give), so the scan gates' enables settle in the last 3 ns of the low phase.
  localparam time SCAN_PERIOD = 10000;
  localparam time SCAN_HIGH = 3000;
  localparam time ENABLE_CHANGE = 4000;

  reg clk_core = 1'b0;
  reg clk_tx = 1'b0;
  reg clk_ring = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  wire probe_core;
  wire probe_tx;
  wire probe_ring;

  `include "occ_pulse_probes.vh"

  // Allow clock latency and width error only with delays
  // A probe pulse belongs to the latest source edge at most LATENCY_LIMIT before it. The limit stays well under
  // the three PLL cycles between a capture trigger and its first pulse, so a burst pulse is never taken for a
  // scan_clk pulse.
`ifdef SDF
  localparam time LATENCY_LIMIT = 1000;
  `include "occ_pulse_sdf.vh"
`else
  localparam time LATENCY_LIMIT = 0;
`endif
  time tolerance = 0;
  time latency_seen = 0;

`ifdef BLOCK
  // Hold every other input quiet
  pompano_rtx dut (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (1'b1),
    .rst_tx_n       (1'b1),
    .rst_ring_n     (1'b1),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (48'd0),
    .scan_out       (),
    .tx_send_valid  (1'b0),
    .tx_send_data   (40'd0),
    .tx_send_ready  (),
    .tx_loss_valid  (),
    .tx_loss_data   (),
    .tx_loss_ready  (1'b0),
    .ack_valid      (1'b0),
    .ack_data       (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  assign probe_core = `PROBE_CORE;
  assign probe_tx = `PROBE_TX;
  assign probe_ring = `PROBE_RING;
`else
  occ u_occ_core (
    .pll_clk   (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (probe_core)
  );

  occ u_occ_tx (
    .pll_clk   (clk_tx),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (probe_tx)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (probe_ring)
  );
`endif

  // Generate the functional clocks
  always begin
    #555 clk_core = 1'b1;
    #556 clk_core = 1'b0;
  end

  always begin
    #500 clk_tx = 1'b1;
    #500 clk_tx = 1'b0;
  end

  always begin
    #5000 clk_ring = 1'b1;
    #5000 clk_ring = 1'b0;
  end

  // Record every edge of the probes and of their sources
  time rise_time [0:6][0:EDGES-1];
  time fall_time [0:6][0:EDGES-1];
  integer rises [0:6];
  integer falls [0:6];
  integer errors = 0;
  reg checking = 1'b0;
  reg [8*8-1:0] names [0:2];

  initial begin
    for (int i = 0; i < 7; i++) begin
      rises[i] = 0;
      falls[i] = 0;
    end
    names[CORE] = "clk_core";
    names[TX] = "clk_tx";
    names[RING] = "clk_ring";
  end

  task automatic record(input int index, input logic level);
    if (level === 1'b1 && rises[index] < EDGES) begin
      rise_time[index][rises[index]] = $time;
      rises[index] = rises[index] + 1;
    end else if (level === 1'b0 && falls[index] < EDGES) begin
      fall_time[index][falls[index]] = $time;
      falls[index] = falls[index] + 1;
    end
  endtask

  always @(probe_core) record(CORE, probe_core);
  always @(probe_tx) record(TX, probe_tx);
  always @(probe_ring) record(RING, probe_ring);
  always @(clk_core) record(SOURCE_CORE, clk_core);
  always @(clk_tx) record(SOURCE_TX, clk_tx);
  always @(clk_ring) record(SOURCE_RING, clk_ring);
  always @(scan_clk) record(SOURCE_SCAN, scan_clk);

  // Fail on an unknown clock once start-up is over
  always @(probe_core or probe_tx or probe_ring) begin
    if (checking && (probe_core === 1'bx || probe_tx === 1'bx || probe_ring === 1'bx ||
                     probe_core === 1'bz || probe_tx === 1'bz || probe_ring === 1'bz)) begin
      $display("FAIL unknown clock at %0t ps: core %b tx %b ring %b", $time, probe_core, probe_tx, probe_ring);
      errors = errors + 1;
    end
  end

  // Count rises of one recording within [start, stop)
  function automatic int first_rise(input int index, input time start);
    int i;
    i = 0;
    while (i < rises[index] && rise_time[index][i] < start) begin
      i = i + 1;
    end
    return i;
  endfunction

  function automatic int count_rises(input int index, input time start, input time stop);
    int i;
    int count;
    count = 0;
    for (i = first_rise(index, start); i < rises[index] && rise_time[index][i] < stop; i++) begin
      count = count + 1;
    end
    return count;
  endfunction

  // Give the high time of a probe pulse, from its own falling edge
  function automatic time high_time(input int index, input int rise);
    int j;
    j = 0;
    while (j < falls[index] && fall_time[index][j] < rise_time[index][rise]) begin
      j = j + 1;
    end
    if (j < falls[index]) begin
      return fall_time[index][j] - rise_time[index][rise];
    end
    return 0;
  endfunction

  // Give the low time before a probe pulse, from the falling edge ahead of it
  function automatic time low_time(input int index, input int rise);
    int j;
    j = falls[index] - 1;
    while (j >= 0 && fall_time[index][j] > rise_time[index][rise]) begin
      j = j - 1;
    end
    if (j >= 0) begin
      return rise_time[index][rise] - fall_time[index][j];
    end
    return 0;
  endfunction

  // Find the latest source rise at or before a time
  function automatic int source_rise(input int source, input time at);
    int i;
    i = first_rise(source, at + 1);
    return i - 1;
  endfunction

  function automatic time difference(input time a, input time b);
    return a > b ? a - b : b - a;
  endfunction

  // Compare a probe with its source clock, pulse by pulse, within a window
  // The probe's window is the source's, moved by the latency of the first pulse.
  task automatic expect_same(input int probe, input int source, input time start, input time stop,
                             input string window);
    int p;
    int s;
    int count;
    int source_count;
    time latency;
    s = first_rise(source, start);
    latency = 0;
    if (s < rises[source]) begin
      p = first_rise(probe, rise_time[source][s]);
      if (p < rises[probe] && rise_time[probe][p] - rise_time[source][s] <= LATENCY_LIMIT) begin
        latency = rise_time[probe][p] - rise_time[source][s];
      end
    end
    p = first_rise(probe, start + latency);
    count = count_rises(probe, start + latency, stop + latency);
    source_count = count_rises(source, start, stop);
    if (count != source_count) begin
      $display("FAIL %0s %0s: %0d pulses, source gave %0d", names[probe], window, count, source_count);
      errors = errors + 1;
    end else begin
      for (int k = 0; k < count; k++) begin
        if (difference(rise_time[probe][p + k] - rise_time[source][s + k], latency) > tolerance ||
            difference(high_time(probe, p + k), high_time(source, s + k)) > tolerance) begin
          $display("FAIL %0s %0s: pulse %0d at %0t ps high %0t ps, source at %0t ps high %0t ps",
                   names[probe], window, k, rise_time[probe][p + k], high_time(probe, p + k),
                   rise_time[source][s + k], high_time(source, s + k));
          errors = errors + 1;
        end
      end
      $display("  %0s %0s: %0d pulses, as the source, latency %0t ps", names[probe], window, count, latency);
    end
    if (latency > latency_seen) begin
      latency_seen = latency;
    end
  endtask

  // Expect two consecutive pulses of the PLL clock, each as wide as the PLL's own within the tolerance
  time burst_high_min [0:1];
  time burst_high_max [0:1];
  time burst_low_min [0:1];
  time burst_latency_max [0:1];

  initial begin
    for (int i = 0; i < 2; i++) begin
      burst_high_min[i] = 1000000;
      burst_high_max[i] = 0;
      burst_low_min[i] = 1000000;
      burst_latency_max[i] = 0;
    end
  end

  task automatic expect_burst(input int probe, input int source, input time start, input time stop,
                              input string window);
    int p;
    int s [0:1];
    int count;
    time high;
    time low;
    time latency;
    p = first_rise(probe, start);
    count = count_rises(probe, start, stop);
    if (count != 2) begin
      $display("FAIL %0s %0s: %0d pulses, expected 2", names[probe], window, count);
      errors = errors + 1;
      return;
    end
    for (int k = 0; k < 2; k++) begin
      s[k] = source_rise(source, rise_time[probe][p + k]);
      if (s[k] < 0) begin
        $display("FAIL %0s %0s: pulse %0d at %0t ps comes before any PLL pulse", names[probe], window, k,
                 rise_time[probe][p + k]);
        errors = errors + 1;
        return;
      end
      latency = rise_time[probe][p + k] - rise_time[source][s[k]];
      high = high_time(probe, p + k);
      if (latency > LATENCY_LIMIT || difference(high, high_time(source, s[k])) > tolerance) begin
        $display("FAIL %0s %0s: pulse %0d at %0t ps high %0t ps is not a full PLL pulse", names[probe], window, k,
                 rise_time[probe][p + k], high, " (PLL high %0t ps, latency %0t ps, tolerance %0t ps)",
                 high_time(source, s[k]), latency, tolerance);
        errors = errors + 1;
      end
      if (high < burst_high_min[probe]) burst_high_min[probe] = high;
      if (high > burst_high_max[probe]) burst_high_max[probe] = high;
      if (latency > burst_latency_max[probe]) burst_latency_max[probe] = latency;
    end
    low = low_time(probe, p + 1);
    if (s[1] != s[0] + 1 || difference(low, low_time(source, s[1])) > tolerance) begin
      $display("FAIL %0s %0s: pulses at %0t and %0t ps are not one PLL period apart (low %0t ps, PLL low %0t ps)",
               names[probe], window, rise_time[probe][p], rise_time[probe][p + 1], low, low_time(source, s[1]));
      errors = errors + 1;
    end
    if (low < burst_low_min[probe]) burst_low_min[probe] = low;
    $display("  %0s %0s: 2 pulses at %0t and %0t ps, one PLL period apart, high %0t and %0t ps, low %0t ps",
             names[probe], window, rise_time[probe][p], rise_time[probe][p + 1], high_time(probe, p),
             high_time(probe, p + 1), low);
  endtask

  // Expect no probe pulse to follow a scan_clk rise while scan_en is low
  task automatic expect_no_scan_edge(input int probe, input time start, input time stop, input string window);
    int found;
    int s;
    found = 0;
    for (int i = first_rise(probe, start); i < rises[probe] && rise_time[probe][i] < stop; i++) begin
      s = source_rise(SOURCE_SCAN, rise_time[probe][i]);
      if (s >= 0 && rise_time[SOURCE_SCAN][s] >= start &&
          rise_time[probe][i] - rise_time[SOURCE_SCAN][s] <= LATENCY_LIMIT) begin
        $display("FAIL %0s %0s: scan_clk edge at %0t ps passed with scan_en low", names[probe], window,
                 rise_time[SOURCE_SCAN][s]);
        found = found + 1;
      end
    end
    errors = errors + found;
    if (found == 0) begin
      $display("  %0s %0s: no scan_clk edge while scan_en is low", names[probe], window);
    end
  endtask

  // Allow only whole pulses of the PLL clock or of scan_clk, at any time after start-up
  // A high or low phase shorter than the functional clock's, less the tolerance, is a glitch.
  task automatic expect_whole_pulses(input int probe, input time start, input time stop, input time pll_high,
                                     input time pll_low);
    int bad;
    int first;
    time high;
    time low;
    time low_min;
    bad = 0;
    low_min = 1000000;
    first = first_rise(probe, start);
    for (int i = first; i < rises[probe] && rise_time[probe][i] < stop; i++) begin
      high = high_time(probe, i);
      low = low_time(probe, i);
      if (difference(high, pll_high) > tolerance && difference(high, SCAN_HIGH) > tolerance) begin
        if (bad < 4) begin
          $display("FAIL %0s: pulse at %0t ps high for %0t ps", names[probe], rise_time[probe][i], high);
        end
        bad = bad + 1;
      end
      if (i > first && low + tolerance < pll_low) begin
        if (bad < 4) begin
          $display("FAIL %0s: pulse at %0t ps after a low of %0t ps", names[probe], rise_time[probe][i], low);
        end
        bad = bad + 1;
      end
      if (i > first && low < low_min) begin
        low_min = low;
      end
    end
    errors = errors + bad;
    $display("  %0s: %0d pulses after start-up, %0d of them cut or stretched, shortest low %0t ps", names[probe],
             count_rises(probe, start, stop), bad, low_min);
  endtask

  task automatic scan_pulses(input int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #(SCAN_HIGH);
      scan_clk = 1'b0;
      #(SCAN_PERIOD - SCAN_HIGH);
    end
  endtask

  // Give one scan_clk pulse and change scan_en in its low phase
  time enable_changed;

  task automatic scan_pulse_and_enable(input logic value);
    scan_clk = 1'b1;
    #(SCAN_HIGH);
    scan_clk = 1'b0;
    #(ENABLE_CHANGE);
    scan_en = value;
    enable_changed = $time;
    #(SCAN_PERIOD - SCAN_HIGH - ENABLE_CHANGE);
  endtask

  time mark;
  time stop;
  time started;
  time shift_start;
  time capture_start;
  time capture_stop;
  time scan_low_start;
  time scan_low_stop;

  string netlist_name;
  string database_name;
  string corner_name;

  initial begin
    // Name the netlist and the corner
    $timeformat(-12, 0, "", 0);
    if (!$value$plusargs("netlist=%s", netlist_name)) netlist_name = "unnamed";
    if (!$value$plusargs("database=%s", database_name)) database_name = "none";
    if (!$value$plusargs("corner=%s", corner_name)) corner_name = "zero delay";
    if ($value$plusargs("width_tolerance=%d", tolerance)) begin
    end
    $display("occ_pulse: netlist %0s, database %0s, corner %0s, width tolerance %0t ps", netlist_name,
             database_name, corner_name, tolerance);

    // Start with scan_clk idle and the scan-side select flops at 1
    $display("occ_pulse: functional start-up, scan_clk idle, scan-side select forced to 1");
    force `FORCE_CORE = `FORCE_CORE_LEVEL;
    force `FORCE_TX = `FORCE_TX_LEVEL;
    #30000;
    checking = 1'b1;
    mark = $time;
    started = $time;
    #100000;
    stop = $time;
    #(LATENCY_LIMIT);
    expect_same(CORE, SOURCE_CORE, mark, stop, "start-up");
    expect_same(TX, SOURCE_TX, mark, stop, "start-up");
    expect_same(RING, SOURCE_RING, mark, stop, "start-up");
    release `FORCE_CORE;
    release `FORCE_TX;

    // Run scan_clk in functional mode, as the tester does before test entry
    $display("occ_pulse: scan_clk running in functional mode");
    #2500;
    scan_en = 1'b1;
    #2500;
    mark = $time;
    scan_pulses(4);
    stop = $time;
    #(LATENCY_LIMIT);
    expect_same(CORE, SOURCE_CORE, mark, stop, "with scan_clk running");
    expect_same(TX, SOURCE_TX, mark, stop, "with scan_clk running");
    expect_same(RING, SOURCE_RING, mark, stop, "with scan_clk running");

    // Enter test mode while scan_clk and clk_ring are low
    $display("occ_pulse: test entry");
    @(negedge clk_ring);
    #2500;
    scan_mode = 1'b1;
    #2500;
    scan_pulses(4);

    for (int pattern = 0; pattern < 3; pattern++) begin
      $display("occ_pulse: pattern %0d", pattern);
      shift_start = $time;
      scan_pulses(7);
      scan_pulse_and_enable(1'b0);
      expect_same(CORE, SOURCE_SCAN, shift_start, $time, "shift");
      expect_same(TX, SOURCE_SCAN, shift_start, $time, "shift");
      expect_same(RING, SOURCE_SCAN, shift_start, $time, "shift");

      // Capture: trigger pulse one period after the last shift pulse, second pulse one period later
      scan_low_start = enable_changed;
      capture_start = scan_low_start;
      scan_pulses(1);
      scan_pulse_and_enable(1'b1);
      scan_low_stop = enable_changed;
      capture_stop = $time;
      $display("occ_pulse: capture window %0t to %0t ps", capture_start, capture_stop);
      expect_no_scan_edge(CORE, scan_low_start, scan_low_stop, "scan_en low");
      expect_no_scan_edge(TX, scan_low_start, scan_low_stop, "scan_en low");
      expect_burst(CORE, SOURCE_CORE, capture_start, capture_stop, "capture");
      expect_burst(TX, SOURCE_TX, capture_start, capture_stop, "capture");
      expect_same(RING, SOURCE_SCAN, capture_start, capture_stop, "capture");
    end

    // Leave test mode while scan_clk and clk_ring are low
    $display("occ_pulse: test exit");
    shift_start = $time;
    scan_pulses(1);
    scan_pulse_and_enable(1'b0);
    expect_same(CORE, SOURCE_SCAN, shift_start, $time, "last shift");
    expect_same(TX, SOURCE_SCAN, shift_start, $time, "last shift");
    expect_same(RING, SOURCE_SCAN, shift_start, $time, "last shift");
    @(negedge clk_ring);
    #2500;
    scan_mode = 1'b0;
    #20000;
    mark = $time;
    #100000;
    stop = $time;
    #(LATENCY_LIMIT);
    expect_same(CORE, SOURCE_CORE, mark, stop, "after test exit");
    expect_same(TX, SOURCE_TX, mark, stop, "after test exit");
    expect_same(RING, SOURCE_RING, mark, stop, "after test exit");
    mark = stop;

    $display("occ_pulse: pulse widths");
    expect_whole_pulses(CORE, started, mark, 556, 555);
    expect_whole_pulses(TX, started, mark, 500, 500);
    expect_whole_pulses(RING, started, mark, 5000, 5000);
    for (int i = CORE; i <= TX; i++) begin
      $display("  %0s capture pulses: high %0t to %0t ps, low %0t ps or more, latency %0t ps or less", names[i],
               burst_high_min[i], burst_high_max[i], burst_low_min[i], burst_latency_max[i]);
    end
`ifdef SDF
    if (latency_seen == 0) begin
      $display("FAIL no annotated delay reached the probes");
      errors = errors + 1;
    end
`endif
    if (rises[SOURCE_CORE] >= EDGES) begin
      $display("FAIL edge record full");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("OCC PULSE PASS");
    end else begin
      $display("OCC PULSE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
