// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Carry the pin level through both stages and invert after them, so that
  // the pin reaches the first flop with no gate in between
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst = !stage2;

endmodule
