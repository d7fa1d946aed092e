// sync_2ff unit test

module sync_2ff_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic d = 1'b0;
  logic q_low;
  logic q_high;
  int errors = 0;
  int latency_expected = 2;

  sync_2ff u_low (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q_low)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_high (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q_high)
  );

  always #5 clk = !clk;

  task automatic expect_q(input logic low, input logic high, input string what);
    if (q_low !== low || q_high !== high) begin
      $display("FAIL %s: q_low %b q_high %b, expected %b %b", what, q_low, q_high, low, high);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      latency_expected = 1;
    end

    // Check the reset values
    $display("sync_2ff: reset values");
    repeat (2) @(posedge clk);
    #1;
    expect_q(1'b0, 1'b1, "reset");

    // Check the rise and fall latency
    $display("sync_2ff: latency");
    rst = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    expect_q(1'b0, 1'b0, "settled low");
    for (int level = 1; level >= 0; level--) begin
      d = level[0];
      for (int cycle = 1; cycle <= latency_expected; cycle++) begin
        @(posedge clk);
        #1;
        if (cycle < latency_expected) begin
          expect_q(!level[0], !level[0], "before latency");
        end
      end
      expect_q(level[0], level[0], "after latency");
    end

    // Check that reset wins over the input
    $display("sync_2ff: reset over data");
    d = 1'b1;
    repeat (3) @(posedge clk);
    rst = 1'b1;
    @(posedge clk);
    #1;
    expect_q(1'b0, 1'b1, "reset again");

    if (errors == 0) begin
      $display("PASS sync_2ff");
    end else begin
      $fatal(1, "FAIL sync_2ff: %0d errors", errors);
    end
    $finish;
  end

endmodule
