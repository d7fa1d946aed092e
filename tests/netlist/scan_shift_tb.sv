// Scan shift bench

`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_shift_plan.vh"

  reg clk_core = 1'b0;
  reg clk_tx = 1'b0;
  reg clk_ring = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [47:0] scan_in = 48'bx;
  wire [47:0] scan_out;
  reg [47:0] stimulus [0:`SHIFT_CYCLES-1];
  integer samples;

  // Hold the functional inputs quiet and the resets released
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
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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

  // Run the functional clocks throughout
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

  task automatic scan_pulses(input int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #5000;
      scan_clk = 1'b0;
      #5000;
    end
  endtask

  initial begin
    $readmemh(`STIMULUS_FILE, stimulus);
    samples = $fopen(`SAMPLE_FILE, "w");

    // Let the OCCs select their PLL clocks
    $display("scan_shift: functional start-up");
    #30000;

    // Clear the scan-side select flops before test entry
    $display("scan_shift: scan_clk running with scan_mode at 0");
    scan_en = 1'b1;
    #2500;
    scan_pulses(4);

    // Enter test mode while scan_clk and clk_ring are low
    $display("scan_shift: test entry");
    @(negedge clk_ring);
    #2500;
    scan_mode = 1'b1;
    #2500;
    scan_pulses(4);

    // Shift, sampling scan_out just before each rising edge of scan_clk
    $display("scan_shift: shifting %0d cycles", `SHIFT_CYCLES);
    for (int cycle = 0; cycle < `SHIFT_CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #2500;
      $fwrite(samples, "%b\n", scan_out);
      scan_clk = 1'b1;
      #5000;
      scan_clk = 1'b0;
      #2500;
      if (cycle % 100 == 99) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    $fclose(samples);
    $display("scan_shift: done at %0t ps", $time);
    $finish;
  end

endmodule
