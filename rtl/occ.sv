// On-chip clock controller

module occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic pll_select;
  logic scan_select_sync;
  logic scan_select_q;
  logic scan_active;
  logic scan_gate_enable;
  logic arm_q;
  logic trigger;
  logic trigger_seen_q;
  logic burst_start;
  logic [1:0] burst_q;
  logic gate_enable_q;
  logic pll_gated;
  logic scan_gated;

  // Qualify the scan side with scan_mode
  // The select flop has no reset and sees no scan_clk edge in the field, so
  // a power-up 1 in it must not hold off the PLL side.
  assign scan_active = scan_select_q && scan_mode;

  // Select the PLL side
  sync_2ff u_pll_select_sync (
    .clk (pll_clk),
    .rst (1'b0),
    .d   (!scan_mode && !scan_active),
    .q   (pll_select)
  );

  // Select the scan side
  sync_2ff u_scan_select_sync (
    .clk (scan_clk),
    .rst (1'b0),
    .d   (scan_mode && !pll_select),
    .q   (scan_select_sync)
  );

  // Retime the scan-side select on the falling edge, so that the enable of
  // the scan gate changes only while scan_clk is low
  always_ff @(negedge scan_clk) begin
    scan_select_q <= scan_select_sync;
  end

  // Arm on the first scan_clk edge of a capture window
  always_ff @(posedge scan_clk) begin
    arm_q <= !scan_en;
  end

  // Bring the trigger into the PLL domain
  sync_2ff u_trigger_sync (
    .clk (pll_clk),
    .rst (1'b0),
    .d   (arm_q),
    .q   (trigger)
  );

  // Open the PLL gate for two cycles per trigger
  assign burst_start = trigger && !trigger_seen_q;

  always_ff @(posedge pll_clk) begin
    trigger_seen_q <= trigger;
    burst_q <= {burst_q[0], burst_start};
    gate_enable_q <= pll_select || (|burst_q);
  end

  // Gate the PLL path
  clock_gate u_pll_gate (
    .clk         (pll_clk),
    .enable      (gate_enable_q),
    .test_enable (1'b0),
    .gated_clk   (pll_gated)
  );

  // Gate the scan path
  assign scan_gate_enable = scan_active && scan_en;

  AND2x2_ASAP7_75t_SL u_scan_gate (
    .A (scan_clk),
    .B (scan_gate_enable),
    .Y (scan_gated)
  );

  // Join the two paths
  OR2x4_ASAP7_75t_SL u_clock_or (
    .A (pll_gated),
    .B (scan_gated),
    .Y (clk_out)
  );

endmodule
