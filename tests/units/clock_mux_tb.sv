// clock_mux unit test

module clock_mux_tb;

  logic clk0 = 1'b0;
  logic clk1 = 1'b0;
  logic select = 1'b0;
  logic clk_out;
  int rises = 0;
  int errors = 0;
  int expected_select0 = 10;

  clock_mux u_dut (
    .clk0    (clk0),
    .clk1    (clk1),
    .select  (select),
    .clk_out (clk_out)
  );

  always #5 clk0 = !clk0;
  always #2 clk1 = !clk1;

  always @(posedge clk_out) begin
    rises++;
  end

  initial begin
    if ($test$plusargs("break")) begin
      expected_select0 = 25;
    end

    // Count output edges for each select value over 100 ns
    $display("clock_mux: select 0");
    #1;
    rises = 0;
    #100;
    if (rises != expected_select0) begin
      $display("FAIL select 0: %0d rising edges, expected %0d", rises, expected_select0);
      errors++;
    end

    $display("clock_mux: select 1");
    select = 1'b1;
    #1;
    rises = 0;
    #100;
    if (rises != 25) begin
      $display("FAIL select 1: %0d rising edges, expected 25", rises);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS clock_mux");
    end else begin
      $fatal(1, "FAIL clock_mux: %0d errors", errors);
    end
    $finish;
  end

endmodule
