// Four-state reset check of a layout netlist

`timescale 1ps/1ps

module reset_xcheck_netlist_tb;

  reg clk_core = 1'b0;
  reg clk_tx = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_tx_n = 1'b0;
  reg rst_ring_n = 1'b0;
  wire tx_send_ready;
  wire tx_loss_valid;
  wire ring_out_valid;

  // Hold the block in functional mode with every data input known
  // scan_out is left unjudged here, because in the netlist it is the output of a data flop that has no reset.
  pompano_rtx dut (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .scan_clk       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (48'd0),
    .scan_out       (),
    .tx_send_valid  (1'b0),
    .tx_send_data   (40'd0),
    .tx_send_ready  (tx_send_ready),
    .tx_loss_valid  (tx_loss_valid),
    .tx_loss_data   (),
    .tx_loss_ready  (1'b0),
    .ack_valid      (1'b0),
    .ack_data       (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  ()
  );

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

  // Count unknown control outputs at every clock edge and every change
  reg judging = 1'b0;
  integer errors = 0;
  integer samples = 0;

  task automatic judge(input reg value, input string name);
    if (judging && (value === 1'bx || value === 1'bz)) begin
      if (errors < 10) begin
        $display("FAIL %0s is %b at %0t ps", name, value, $time);
      end
      errors = errors + 1;
    end
  endtask

  always @(posedge clk_tx or tx_send_ready or tx_loss_valid) begin
    judge(tx_send_ready, "tx_send_ready");
    judge(tx_loss_valid, "tx_loss_valid");
    samples = samples + 1;
  end

  always @(posedge clk_ring or ring_out_valid) begin
    judge(ring_out_valid, "ring_out_valid");
    samples = samples + 1;
  end

  // Hold one reset pin low for some cycles of its own clock
  task automatic pulse_reset(input int domain, input int cycles);
    case (domain)
      0: begin
        rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #100 rst_core_n = 1'b1;
      end
      1: begin
        rst_tx_n = 1'b0;
        repeat (cycles) @(posedge clk_tx);
        #100 rst_tx_n = 1'b1;
      end
      default: begin
        rst_ring_n = 1'b0;
        repeat (cycles) @(posedge clk_ring);
        #100 rst_ring_n = 1'b1;
      end
    endcase
  endtask

  initial begin
    // Assert every reset from power-up with the clocks running
    $display("reset_xcheck: all resets asserted from power-up");
    repeat (4) @(posedge clk_ring);
    judging = 1'b1;
    $display("reset_xcheck: judging from %0t ps", $time);

    // Release the domains one at a time
    $display("reset_xcheck: release tx, then core, then ring");
    #3000 rst_tx_n = 1'b1;
    #7000 rst_core_n = 1'b1;
    #11000 rst_ring_n = 1'b1;
    #2000000;

    // Reset each domain alone while the others run
    $display("reset_xcheck: core reset alone");
    pulse_reset(0, 200);
    #1000000;
    $display("reset_xcheck: tx reset alone");
    pulse_reset(1, 200);
    #1000000;
    $display("reset_xcheck: ring reset alone");
    pulse_reset(2, 20);
    #1000000;

    $display("reset_xcheck: %0d samples, tx_send_ready %b tx_loss_valid %b ring_out_valid %b",
             samples, tx_send_ready, tx_loss_valid, ring_out_valid);
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
