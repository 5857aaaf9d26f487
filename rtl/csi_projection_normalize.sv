// ============================================================================
// csi_projection_normalize.sv : leading one and 16-bit mantissa
// ============================================================================
module csi_projection_normalize (
  input  logic        clk,
  input  logic [70:0] value,
  output logic [6:0]  position,
  output logic [15:0] mantissa
);

  // ==========================================================================
  // Stage 1: highest nonzero byte and coarse shift
  // ==========================================================================
  logic [71:0] bytes;
  logic [94:0] padded;
  logic [3:0]  top;
  logic [3:0]  top_q;
  logic [22:0] coarse_q;

  assign bytes  = {1'b0, value};
  assign padded = {bytes, 23'b0};

  always_comb begin
    top = '0;
    for (int g = 0; g < 9; g++) begin
      if (bytes[8*g +: 8] != 8'b0) begin
        top = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    top_q    <= top;
    coarse_q <= padded[8*top + 30 -: 23];
  end

  // ==========================================================================
  // Stage 2: leading one within the top byte and fine shift
  // ==========================================================================
  logic [2:0] zeros;

  always_comb begin
    zeros = 3'd7;
    for (int j = 0; j < 8; j++) begin
      if (coarse_q[15 + j]) begin
        zeros = 3'(7 - j);
      end
    end
  end

  always_ff @(posedge clk) begin
    position <= {top_q, 3'b111} - {4'b0, zeros};
    mantissa <= coarse_q[5'd22 - 5'(zeros) -: 16];
  end

endmodule
