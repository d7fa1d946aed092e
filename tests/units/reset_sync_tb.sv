// reset_sync unit test

module reset_sync_tb;

  logic clk = 1'b0;
  logic clock_on = 1'b1;
  logic rst_n_in = 1'b0;
  logic rst;
  int errors = 0;
  int edges_expected = 2;

  reset_sync u_dut (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .rst      (rst)
  );

  always #5 clk = clock_on ? !clk : 1'b0;

  task automatic expect_rst(input logic value, input string what);
    if (rst !== value) begin
      $display("FAIL %s: rst %b, expected %b", what, rst, value);
      errors++;
    end
  endtask

  // Count edges until rst reaches a level
  task automatic expect_edges(input logic value, input string what);
    for (int edge_count = 1; edge_count <= edges_expected; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count < edges_expected) begin
        expect_rst(!value, what);
      end
    end
    expect_rst(value, what);
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      edges_expected = 3;
    end

    // Assert from power-up
    $display("reset_sync: power-up assertion");
    repeat (2) @(posedge clk);
    #1;
    expect_rst(1'b1, "power-up");

    // Release and assert again, in clock edges
    $display("reset_sync: release and assertion latency");
    @(negedge clk);
    rst_n_in = 1'b1;
    expect_edges(1'b0, "release");
    @(negedge clk);
    rst_n_in = 1'b0;
    expect_edges(1'b1, "assertion");

    // Show that assertion waits for the clock
    $display("reset_sync: assertion with the clock stopped");
    @(negedge clk);
    rst_n_in = 1'b1;
    repeat (3) @(posedge clk);
    clock_on = 1'b0;
    #20;
    rst_n_in = 1'b0;
    #50;
    expect_rst(1'b0, "clock stopped");
    clock_on = 1'b1;
    expect_edges(1'b1, "clock restarted");

    if (errors == 0) begin
      $display("PASS reset_sync");
    end else begin
      $fatal(1, "FAIL reset_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
