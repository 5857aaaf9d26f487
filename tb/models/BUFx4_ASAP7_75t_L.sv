// ============================================================================
// BUFx4_ASAP7_75t_L.sv : functional model of the kit's buffer
// ============================================================================
module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
