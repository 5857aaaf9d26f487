// ============================================================================
// csi_projection_multiplier.sv : two-stage sliced integer multiplier
// ============================================================================
module csi_projection_multiplier #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter int SLICE    = 8,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICES     = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int B_PADDED   = SLICES * SLICE;
  localparam int PART_WIDTH = A_WIDTH + SLICE + 2;
  localparam int SUM_WIDTH  = A_WIDTH + B_PADDED + 2;

  // ==========================================================================
  // Operand extension
  // ==========================================================================
  logic signed [A_WIDTH:0]  a_extended;
  logic signed [B_PADDED:0] b_extended;
  logic                     a_sign;
  logic                     b_sign;

  assign a_sign     = A_SIGNED & a[A_WIDTH-1];
  assign b_sign     = B_SIGNED & b[B_WIDTH-1];
  assign a_extended = {a_sign, a};
  assign b_extended = {{(B_PADDED - B_WIDTH + 1){b_sign}}, b};

  // ==========================================================================
  // Stage 1: one partial product per slice of b
  // ==========================================================================
  // Every slice but the top one is unsigned. The top slice carries the sign
  // of b in its extra bit.
  logic signed [PART_WIDTH-1:0] partial [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic signed [SLICE:0] digit;

    if (k == SLICES - 1) begin : g_top
      assign digit = b_extended[B_PADDED:k*SLICE];
    end else begin : g_lower
      assign digit = {1'b0, b_extended[k*SLICE +: SLICE]};
    end

    always_ff @(posedge clk) begin
      partial[k] <= PART_WIDTH'(a_extended * digit);
    end
  end

  // ==========================================================================
  // Stage 2: sum of the shifted partial products
  // ==========================================================================
  logic signed [SUM_WIDTH-1:0] total;

  always_comb begin
    total = '0;
    for (int k = 0; k < SLICES; k++) begin
      total = total + (SUM_WIDTH'(partial[k]) <<< (k * SLICE));
    end
  end

  always_ff @(posedge clk) begin
    product <= total[A_WIDTH+B_WIDTH-1:0];
  end

endmodule
