// rtt_unit unit testbench

`timescale 1ns/1ps

module tb_rtt_unit;

  localparam int N = 128;
  localparam int SAMPLES = 20000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  always #0.5 clk = ~clk;

  logic        sample_valid;
  logic [6:0]  sample_conn;
  logic [2:0]  sample_path;
  logic [13:0] sample_ticks;
  logic [6:0]  rto_rd_conn;
  logic [10:0] rto_rd_rto;
  logic [2:0]  rto_rd_path;
  logic        rto_rd_backoff;
  logic        rto_wr_en;
  logic [6:0]  rto_wr_conn;
  logic [10:0] rto_wr_rto;
  logic [2:0]  rto_wr_path;
  logic        init_done;

  rtt_unit dut (.*);

  // Connection rto registers, as conn_table keeps them
  logic [10:0] conn_rto     [N];
  logic [2:0]  conn_path    [N];
  logic        conn_backoff [N];

  assign rto_rd_rto = conn_rto[rto_rd_conn];
  assign rto_rd_path = conn_path[rto_rd_conn];
  assign rto_rd_backoff = conn_backoff[rto_rd_conn];

  // Reference estimator per pair
  int srtt8   [N * 8];
  int rttvar4 [N * 8];

  int  errors = 0;
  bit  break_run;
  int  seed;
  int  cycle = 0;
  int  replaced = 0;
  int  kept = 0;
  int  saturated = 0;
  int  clamped = 0;

  // Expected macro writes and timeout writes, one per sample, in order
  int  write_conn [$];
  int  write_path [$];
  int  write_word [$];
  int  write_sample_cycle [$];
  int  write_latency_max = 0;
  int  want_cycle [$];
  int  want_conn  [$];
  int  want_path  [$];
  int  want_rto   [$];
  bit  want_replace [$];

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic int stored_word(input int c, input int p);
    int row;
    row = (c >> 2) * 8 + p;
    case (c & 3)
      0: return dut.g_bank[0].u_rtt_bank.u_ram.mem[row];
      1: return dut.g_bank[1].u_rtt_bank.u_ram.mem[row];
      2: return dut.g_bank[2].u_rtt_bank.u_ram.mem[row];
      default: return dut.g_bank[3].u_rtt_bank.u_ram.mem[row];
    endcase
  endfunction

  function automatic int written_word(input int b);
    case (b)
      0: return dut.g_bank[0].u_rtt_bank.write_data;
      1: return dut.g_bank[1].u_rtt_bank.write_data;
      2: return dut.g_bank[2].u_rtt_bank.write_data;
      default: return dut.g_bank[3].u_rtt_bank.write_data;
    endcase
  endfunction

  // Apply one sample to the reference and queue the timeout it gives
  task automatic reference(input int c, input int p, input int r);
    int pair;
    int s;
    int v;
    int err;
    int timeout;

    pair = c * 8 + p;
    s = srtt8[pair];
    v = rttvar4[pair];
    if (s == 0) begin
      s = 8 * r;
      v = 2 * r;
    end else begin
      err = r - (s >> 3);
      s = s + err;
      v = v + (err < 0 ? -err : err) - (v >> 2);
      if (v > 32767) begin
        v = 32767;
        saturated++;
      end
    end
    srtt8[pair] = s;
    rttvar4[pair] = v;
    timeout = (s + 8 * v + 127) / 128;
    if (timeout > 2047) begin
      timeout = 2047;
      clamped++;
    end
    if (timeout < 1) begin
      timeout = 1;
    end
    write_conn.push_back(c);
    write_path.push_back(p);
    write_word.push_back((s << 15) | v);
    write_sample_cycle.push_back(cycle);
    want_cycle.push_back(cycle + 5);
    want_conn.push_back(c);
    want_path.push_back(p);
    want_rto.push_back(timeout);
  endtask

  // Check each macro write after the clear against the next expected pair and word
  always @(negedge clk) begin
    int c;
    int p;
    int want;
    int latency;
    logic [3:0] banks;

    banks = {dut.g_bank[3].write_en, dut.g_bank[2].write_en, dut.g_bank[1].write_en, dut.g_bank[0].write_en};
    if (dut.init_done && banks != '0) begin
      if (write_conn.size() == 0) begin
        fail($sformatf("macro write to banks %b without a sample", banks));
      end else begin
        c = write_conn.pop_front();
        p = write_path.pop_front();
        want = write_word.pop_front() ^ int'(break_run);
        latency = cycle - write_sample_cycle.pop_front();
        if (latency > write_latency_max) begin
          write_latency_max = latency;
        end
        if (banks != 4'(1 << (c & 3)) || dut.bank_address != 8'((c >> 2) * 8 + p)) begin
          fail($sformatf("macro write to banks %b row %0d, want conn %0d path %0d", banks, dut.bank_address, c, p));
        end else if (written_word(c & 3) != want) begin
          fail($sformatf("conn %0d path %0d written %h want %h", c, p, written_word(c & 3), want));
        end
      end
    end
  end

  // Check each timeout write
  always @(posedge clk) begin
    int c;
    int p;
    bit replace;

    cycle++;

    // The decision uses the connection's rto as read one cycle before the write
    if (want_cycle.size() > 0 && want_cycle[0] == cycle + 1) begin
      c = want_conn[0];
      p = want_path[0];
      want_replace.push_back(want_rto[0] >= conn_rto[c] || p == conn_path[c] || conn_backoff[c]);
    end

    if (want_cycle.size() > 0 && want_cycle[0] == cycle) begin
      c = want_conn.pop_front();
      p = want_path.pop_front();
      void'(want_cycle.pop_front());
      replace = want_replace.pop_front();
      if (rto_wr_en !== replace) begin
        fail($sformatf("conn %0d path %0d: rto_wr_en %0b want %0b", c, p, rto_wr_en, replace));
      end
      if (rto_wr_conn != 7'(c) || rto_wr_path != 3'(p) || rto_wr_rto != 11'(want_rto[0])) begin
        fail($sformatf("timeout write conn %0d path %0d rto %0d, want conn %0d path %0d rto %0d",
                       rto_wr_conn, rto_wr_path, rto_wr_rto, c, p, want_rto[0]));
      end
      if (replace) begin
        conn_rto[c] = rto_wr_rto;
        conn_path[c] = rto_wr_path;
        conn_backoff[c] = 1'b0;
        replaced++;
      end else begin
        kept++;
      end
      void'(want_rto.pop_front());
    end else if (rto_wr_en) begin
      fail("timeout write without a sample");
    end
  end

  task automatic send_sample(input int c, input int p, input int r);
    @(negedge clk);
    sample_valid = 1'b1;
    sample_conn = 7'(c);
    sample_path = 3'(p);
    sample_ticks = 14'(r);
    reference(c, p, r);
    @(negedge clk);
    sample_valid = 1'b0;
  endtask

  initial begin
    int c;
    int p;
    int r;
    int start;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    break_run = $test$plusargs("break");
    void'($urandom(seed));
    $display("tb_rtt_unit: seed %0d%s", seed, break_run ? ", deliberately wrong expectation" : "");

    sample_valid = 1'b0;
    sample_conn = '0;
    sample_path = '0;
    sample_ticks = '0;
    for (int i = 0; i < N; i++) begin
      conn_rto[i] = 11'($urandom_range(300, 1));
      conn_path[i] = 3'($urandom);
      conn_backoff[i] = 1'b0;
    end
    for (int i = 0; i < N * 8; i++) begin
      srtt8[i] = 0;
      rttvar4[i] = 0;
    end

    // Garbage in the macros before the clear
    for (int i = 0; i < 256; i++) begin
      dut.g_bank[0].u_rtt_bank.u_ram.mem[i] = $urandom;
      dut.g_bank[1].u_rtt_bank.u_ram.mem[i] = $urandom;
      dut.g_bank[2].u_rtt_bank.u_ram.mem[i] = $urandom;
      dut.g_bank[3].u_rtt_bank.u_ram.mem[i] = $urandom;
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    start = cycle;
    while (!init_done) begin
      @(posedge clk);
      #0.1;
    end
    $display("init_done after %0d cycles", cycle - start);
    if (cycle - start != 256) begin
      fail($sformatf("clearing took %0d cycles, want 256", cycle - start));
    end

    // Edge values on one pair: minimum, maximum, saturation of rttvar
    send_sample(5, 1, 1);
    send_sample(5, 1, 16383);
    send_sample(5, 1, 1);
    send_sample(5, 1, 16383);
    send_sample(5, 1, 1);
    send_sample(9, 1, 16383);
    send_sample(9, 1, 16383);

    // Random samples two to five cycles apart, often to one macro or one pair
    for (int i = 0; i < SAMPLES; i++) begin
      case ($urandom_range(3))
        0: begin
          c = $urandom_range(N - 1);
          p = $urandom_range(7);
        end
        1: begin
          c = ((c + 4) & 124) | (c & 3);
          p = $urandom_range(7);
        end
        default: begin
          c = $urandom_range(7);
          p = $urandom_range(1);
        end
      endcase
      c = c & (N - 1);
      case ($urandom_range(3))
        0: r = $urandom_range(16383, 1);
        1: r = $urandom_range(200, 1);
        default: r = $urandom_range(5000, 1000);
      endcase
      send_sample(c, p, r);
      repeat ($urandom_range(3)) @(negedge clk);

      // A loss doubles some connection's rto and sets its back-off
      if ($urandom_range(15) == 0) begin
        c = $urandom_range(N - 1);
        conn_rto[c] = conn_rto[c] >= 11'd1024 ? 11'd2047 : {conn_rto[c][9:0], 1'b0};
        conn_backoff[c] = 1'b1;
      end
    end
    repeat (6) @(posedge clk);
    if (want_cycle.size() != 0 || write_conn.size() != 0) begin
      fail("timeout or macro writes missing");
    end
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (srtt8[i * 8 + j] != 0 && stored_word(i, j) != ((srtt8[i * 8 + j] << 15) | rttvar4[i * 8 + j])) begin
          fail($sformatf("conn %0d path %0d holds %h at the end", i, j, stored_word(i, j)));
        end
      end
    end
    $display("macro write at most %0d cycles after the sample", write_latency_max);

    $display("%0d samples: %0d replaced rto, %0d kept it, %0d saturated rttvar, %0d clamped rto",
             SAMPLES + 7, replaced, kept, saturated, clamped);
    $display("%0d errors", errors);
    if (errors == 0 && replaced > 100 && kept > 100 && saturated > 0 && clamped > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
