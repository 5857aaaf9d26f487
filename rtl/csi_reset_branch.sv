// ============================================================================
// csi_reset_branch.sv : kept buffer of a reset branch
// ============================================================================
module csi_reset_branch (
  input  logic rst_in_n,
  output logic rst_n
);

  // An instantiated cell gives layout a branch that it can keep apart from
  // the reset tree and drive straight from the synchronizer.
  BUFx4_ASAP7_75t_L u_cell (
    .A (rst_in_n),
    .Y (rst_n)
  );

endmodule
