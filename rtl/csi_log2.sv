// ============================================================================
// csi_log2.sv : two-stage fixed-point log2 with table lookup
// ============================================================================
module csi_log2 #(
  parameter int WIDTH = 72
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [17:0]      result
);

  // ==========================================================================
  // Stage 1: leading one and fraction
  // ==========================================================================
  logic [6:0]       position;
  logic [WIDTH+7:0] padded;
  logic [WIDTH+7:0] aligned;
  logic [6:0]       position_q;
  logic [7:0]       fraction_q;

  always_comb begin
    position = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        position = 7'(i);
      end
    end
  end

  assign padded  = {value, 8'b0};
  assign aligned = padded >> position;

  always_ff @(posedge clk) begin
    position_q <= position;
    fraction_q <= aligned[7:0];
  end

  // ==========================================================================
  // Stage 2: table lookup
  // ==========================================================================
  always_ff @(posedge clk) begin
    result <= {position_q, csi_tables_pkg::LOG2_TABLE[fraction_q]};
  end

endmodule
