// Tick prescaler and timestamp counter

module time_base (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  cfg_cycles_per_us,
  output logic [20:0] now_ticks,
  output logic [7:0]  now_slot
);

  logic [10:0] phase;
  logic [10:0] phase_sum;
  logic [11:0] phase_left;
  logic        tick;

  // Add 16 a cycle and tick once the sum reaches the divisor
  assign phase_sum = phase + 11'd16;
  assign phase_left = {1'b0, phase_sum} - {2'b00, cfg_cycles_per_us};
  assign tick = !phase_left[11];

  // The remainder is below 16 unless the divisor was just lowered, so keep
  // its low four bits and the prescaler recovers in one tick.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (tick) begin
      phase <= {7'd0, phase_left[3:0]};
    end else begin
      phase <= phase_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now_ticks <= '0;
    end else if (tick) begin
      now_ticks <= now_ticks + 21'd1;
    end
  end

  assign now_slot = now_ticks[11:4];

endmodule
