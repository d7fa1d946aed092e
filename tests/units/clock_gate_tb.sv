// clock_gate unit test

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int pulses = 0;
  int errors = 0;
  int extra = 0;

  clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = !clk;

  always @(posedge gated_clk) begin
    pulses++;
  end

  // Check that the output never rises or falls away from the clock edges
  always @(gated_clk) begin
    if (gated_clk && !clk) begin
      $display("FAIL gated clock high while clk is low at %0t", $time);
      errors++;
    end
  end

  task automatic count_window(input int cycles, input int expected, input string what);
    pulses = 0;
    repeat (cycles) @(negedge clk);
    if (pulses != expected + extra) begin
      $display("FAIL %s: %0d pulses, expected %0d", what, pulses, expected + extra);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      extra = 1;
    end
    @(negedge clk);

    // Closed, open, closed
    $display("clock_gate: enable");
    count_window(4, 0, "closed");
    enable = 1'b1;
    count_window(4, 4, "open");
    enable = 1'b0;
    count_window(4, 0, "closed again");

    // Change the enable while the clock is high
    $display("clock_gate: enable changed in the high phase");
    @(posedge clk);
    #1;
    enable = 1'b1;
    #2;
    if (gated_clk !== 1'b0) begin
      $display("FAIL gate opened in the high phase");
      errors++;
    end
    @(posedge clk);
    #1;
    enable = 1'b0;
    #2;
    if (gated_clk !== 1'b1) begin
      $display("FAIL pulse cut in the high phase");
      errors++;
    end
    @(negedge clk);

    // Test enable forces the gate open
    $display("clock_gate: test enable");
    test_enable = 1'b1;
    count_window(4, 4, "test enable");
    test_enable = 1'b0;
    count_window(4, 0, "test enable released");

    if (errors == 0) begin
      $display("PASS clock_gate");
    end else begin
      $fatal(1, "FAIL clock_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule
