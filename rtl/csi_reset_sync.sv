// ============================================================================
// csi_reset_sync.sv : two-stage reset synchronizer
// ============================================================================
module csi_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  // The scan flops have no asynchronous reset, so both edges of the port
  // reset are synchronized and assertion also takes two cycles.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n = sync_stage2;

endmodule
