// ============================================================================
// csi_projection_gram.sv : layer columns and raw Gram block of one point
// ============================================================================
module csi_projection_gram (
  input  logic               clk,
  input  logic [63:0]        beam_first,
  input  logic [63:0]        beam_second,
  input  logic [1:0]         rotation,
  input  logic               load_first,
  input  logic               load_second,
  input  logic               square_first,
  input  logic               square_second,
  output logic signed [19:0] gram_re,
  output logic signed [19:0] gram_im
);

  // ==========================================================================
  // Layer columns
  // ==========================================================================
  logic signed [8:0] column_re [4];
  logic signed [8:0] column_im [4];
  logic signed [8:0] first_re  [4];
  logic signed [8:0] first_im  [4];
  logic signed [8:0] second_re [4];
  logic signed [8:0] second_im [4];

  for (genvar r = 0; r < 4; r++) begin : g_column
    logic signed [7:0] polar0_re;
    logic signed [7:0] polar0_im;
    logic signed [7:0] polar1_re;
    logic signed [7:0] polar1_im;
    logic signed [8:0] phased_re;
    logic signed [8:0] phased_im;

    assign polar0_re = beam_first[16*r +: 8];
    assign polar0_im = beam_first[16*r + 8 +: 8];
    assign polar1_re = beam_second[16*r +: 8];
    assign polar1_im = beam_second[16*r + 8 +: 8];

    always_comb begin
      case (rotation)
        2'd0: begin
          phased_re = 9'(polar1_re);
          phased_im = 9'(polar1_im);
        end
        2'd1: begin
          phased_re = -9'(polar1_im);
          phased_im = 9'(polar1_re);
        end
        2'd2: begin
          phased_re = -9'(polar1_re);
          phased_im = -9'(polar1_im);
        end
        default: begin
          phased_re = 9'(polar1_im);
          phased_im = -9'(polar1_re);
        end
      endcase
    end

    assign column_re[r] = 9'(polar0_re) + phased_re;
    assign column_im[r] = 9'(polar0_im) + phased_im;
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      first_re <= column_re;
      first_im <= column_im;
    end
    if (load_second) begin
      second_re <= column_re;
      second_im <= column_im;
    end
  end

  // ==========================================================================
  // Stage 1: conj(x[r]) y[r] per antenna by three products
  // ==========================================================================
  // re = x.re y.re + x.im y.im and im = (x.re - x.im)(y.re + y.im) - x.re y.re
  // + x.im y.im.
  logic signed [17:0] product_real_q  [4];
  logic signed [17:0] product_imag_q  [4];
  logic signed [18:0] product_cross_q [4];

  for (genvar r = 0; r < 4; r++) begin : g_product
    logic signed [8:0] x_re;
    logic signed [8:0] x_im;
    logic signed [8:0] y_re;
    logic signed [8:0] y_im;
    logic signed [9:0] x_difference;
    logic signed [9:0] y_sum;

    assign x_re         = square_second ? second_re[r] : first_re[r];
    assign x_im         = square_second ? second_im[r] : first_im[r];
    assign y_re         = square_first ? first_re[r] : second_re[r];
    assign y_im         = square_first ? first_im[r] : second_im[r];
    assign x_difference = 10'(x_re) - 10'(x_im);
    assign y_sum        = 10'(y_re) + 10'(y_im);

    always_ff @(posedge clk) begin
      product_real_q[r]  <= 18'(x_re * y_re);
      product_imag_q[r]  <= 18'(x_im * y_im);
      product_cross_q[r] <= 19'(x_difference * y_sum);
    end
  end

  // ==========================================================================
  // Stage 2: sums over the receive antennas
  // ==========================================================================
  logic signed [19:0] real_sum;
  logic signed [19:0] imag_sum;
  logic signed [19:0] cross_sum;

  always_comb begin
    real_sum  = '0;
    imag_sum  = '0;
    cross_sum = '0;
    for (int r = 0; r < 4; r++) begin
      real_sum  = real_sum + 20'(product_real_q[r]);
      imag_sum  = imag_sum + 20'(product_imag_q[r]);
      cross_sum = cross_sum + 20'(product_cross_q[r]);
    end
  end

  always_ff @(posedge clk) begin
    gram_re <= real_sum + imag_sum;
    gram_im <= cross_sum - real_sum + imag_sum;
  end

endmodule
