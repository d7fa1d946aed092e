// OR2x4_ASAP7_75t_SL simulation model

module OR2x4_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A || B;

endmodule
