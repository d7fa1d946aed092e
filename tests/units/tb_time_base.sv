// time_base unit testbench

`timescale 1ns/1ps

module tb_time_base;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [9:0]  cfg_cycles_per_us;
  logic [20:0] now_ticks;
  logic [7:0]  now_slot;

  always #0.5 clk = ~clk;

  time_base dut (.*);

  int  errors = 0;
  bit  break_run;
  int  seed;
  int  phase;
  int  ticks;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0t: %s", $time, what);
    end
  endtask

  // Reference prescaler: add 16 a cycle, tick and subtract at the divisor
  task automatic run(input int divisor, input int cycles);
    int start_ticks;
    int expected;
    cfg_cycles_per_us = 10'(divisor);
    start_ticks = ticks;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      phase += 16;
      if (phase >= divisor) begin
        phase = (phase - divisor) & 15;
        ticks = (ticks + 1) % (1 << 21);
      end
      #0.1;
      expected = ticks;
      if (break_run && i == cycles / 2) begin
        expected = ticks + 1;
      end
      if (now_ticks != 21'(expected)) begin
        fail($sformatf("divisor %0d cycle %0d: now %0d want %0d", divisor, i, now_ticks, expected));
      end
      if (now_slot != now_ticks[11:4]) begin
        fail("now_slot is not now[11:4]");
      end
    end
    $display("divisor %0d: %0d ticks in %0d cycles", divisor, (ticks - start_ticks + (1 << 21)) % (1 << 21), cycles);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    break_run = $test$plusargs("break");
    $display("tb_time_base: seed %0d%s", seed, break_run ? ", deliberately wrong expectation" : "");
    cfg_cycles_per_us = 10'd900;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    phase = 0;
    ticks = 0;

    // 900 cycles per us is 16 ticks in 900 cycles
    run(900, 9000);
    if (ticks != 160) begin
      fail($sformatf("900 cycles per us gave %0d ticks in 9000 cycles", ticks));
    end
    run(1023, 5000);
    run(17, 3000);

    // Lowering the divisor below the held phase recovers at once
    run(1023, 50);
    run(16, 100);
    run(500, 2000);

    // Wrap of the 21-bit counter
    run(16, 2100000);

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
