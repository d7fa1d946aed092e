// occ unit test

module occ_tb;

  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_out;
  logic tx_out;
  int errors = 0;
  int burst_pulses = 2;

  occ u_core (
    .pll_clk   (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (core_out)
  );

  occ u_tx (
    .pll_clk   (clk_tx),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (tx_out)
  );

  // Generate the PLL clocks
  always begin
    #0.555 clk_core = 1'b1;
    #0.556 clk_core = 1'b0;
  end

  always begin
    #0.5 clk_tx = 1'b1;
    #0.5 clk_tx = 1'b0;
  end

  // Record the output pulses of each domain
  int core_rises;
  int tx_rises;
  realtime core_rise_time [$];
  realtime core_fall_time [$];
  realtime tx_rise_time [$];
  realtime tx_fall_time [$];

  always @(posedge core_out) begin
    core_rises++;
    core_rise_time.push_back($realtime);
  end

  always @(negedge core_out) begin
    core_fall_time.push_back($realtime);
  end

  always @(posedge tx_out) begin
    tx_rises++;
    tx_rise_time.push_back($realtime);
  end

  always @(negedge tx_out) begin
    tx_fall_time.push_back($realtime);
  end

  task automatic clear_records();
    core_rises = 0;
    tx_rises = 0;
    core_rise_time.delete();
    core_fall_time.delete();
    tx_rise_time.delete();
    tx_fall_time.delete();
  endtask

  task automatic scan_pulses(input int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #5;
    end
  endtask

  task automatic expect_count(input string what, input int got, input int expected);
    if (got != expected) begin
      $display("FAIL %s: %0d rising edges, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  // Check that a burst has the PLL's own period and high time
  task automatic expect_burst(input string what, input realtime rises [$], input realtime falls [$],
                              input realtime period, input realtime high);
    expect_count(what, rises.size(), burst_pulses);
    for (int i = 0; i < rises.size() && i < falls.size(); i++) begin
      if (falls[i] - rises[i] < high - 0.002 || falls[i] - rises[i] > high + 0.002) begin
        $display("FAIL %s: pulse %0d high for %0.3f ns", what, i, falls[i] - rises[i]);
        errors++;
      end
      if (i > 0 && (rises[i] - rises[i-1] < period - 0.002 || rises[i] - rises[i-1] > period + 0.002)) begin
        $display("FAIL %s: pulse %0d spaced %0.3f ns", what, i, rises[i] - rises[i-1]);
        errors++;
      end
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      burst_pulses = 3;
    end

    // Start with the scan-side select flops at 1 and scan_clk idle
    $display("occ: functional start-up, scan-side select at 1, no scan_clk edge");
    force u_core.scan_select_q = 1'b1;
    force u_tx.scan_select_q = 1'b1;
    #5;
    clear_records();
    #100;
    expect_count("core start-up", core_rises, 90);
    expect_count("tx start-up", tx_rises, 100);
    release u_core.scan_select_q;
    release u_tx.scan_select_q;

    // Run scan_clk before test entry, as the tester does
    $display("occ: scan_clk running in functional mode");
    clear_records();
    scan_en = 1'b1;
    scan_pulses(4);
    expect_count("core with scan_clk", core_rises, 36);
    expect_count("tx with scan_clk", tx_rises, 40);

    // Enter test mode with scan_clk low
    $display("occ: test entry");
    scan_mode = 1'b1;
    scan_pulses(4);

    for (int pattern = 0; pattern < 3; pattern++) begin
      // Shift
      $display("occ: pattern %0d shift", pattern);
      clear_records();
      scan_pulses(8);
      expect_count("core shift", core_rises, 8);
      expect_count("tx shift", tx_rises, 8);

      // Capture with two scan_clk pulses 10 ns apart
      $display("occ: pattern %0d capture", pattern);
      #2;
      clear_records();
      scan_en = 1'b0;
      #3;
      scan_pulses(2);
      #3;
      scan_en = 1'b1;
      #2;
      expect_burst("core capture", core_rise_time, core_fall_time, 1.111, 0.556);
      expect_burst("tx capture", tx_rise_time, tx_fall_time, 1.0, 0.5);
    end

    // Leave test mode with scan_clk low
    $display("occ: test exit");
    scan_mode = 1'b0;
    scan_en = 1'b0;
    #10;
    clear_records();
    #100;
    expect_count("core after exit", core_rises, 90);
    expect_count("tx after exit", tx_rises, 100);

    if (errors == 0) begin
      $display("PASS occ");
    end else begin
      $fatal(1, "FAIL occ: %0d errors", errors);
    end
    $finish;
  end

endmodule
