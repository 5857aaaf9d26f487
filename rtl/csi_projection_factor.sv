// ============================================================================
// csi_projection_factor.sv : projection factors of one point
// ============================================================================
module csi_projection_factor (
  input  logic               clk,
  input  logic signed [19:0] gram_re,
  input  logic signed [19:0] gram_im,
  input  logic [3:0]         beam_shift,
  input  logic [31:0]        token,
  input  logic [31:0]        token_rank,
  output logic [38:0]        cov_wdata
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // A precoder is read from the beam banks in cycle 0 of its token and one
  // enters every 3 cycles. Each shared unit takes its operands in cycles
  // that differ modulo 3, and every held value is read within 3 cycles of
  // being loaded.
  localparam int TAP_Q11        = 6;
  localparam int TAP_Q22        = 7;
  localparam int TAP_Q12        = 8;
  localparam int TAP_DET_FIRST  = 9;
  localparam int TAP_DET_SECOND = 10;
  localparam int TAP_DET_THIRD  = 11;
  localparam int TAP_M11_NORM   = 10;
  localparam int TAP_DET_LOAD   = 12;
  localparam int TAP_DET_NORM   = 15;
  localparam int TAP_OFFSET     = 16;
  localparam int TAP_LOG2       = 17;
  localparam int TAP_S1         = 19;
  localparam int TAP_T1_IN      = 20;
  localparam int TAP_SQ_IN      = 21;
  localparam int TAP_T1         = 23;
  localparam int TAP_SQ         = 24;
  localparam int TAP_ISD        = 24;
  localparam int TAP_L21_RE_IN  = 25;
  localparam int TAP_S2         = 28;
  localparam int TAP_WORD0      = 28;
  localparam int TAP_WORD1      = 29;
  localparam int TAP_WORD2      = 30;

  // ==========================================================================
  // Gram exponents
  // ==========================================================================
  logic signed [6:0] exponent_rank1;
  logic signed [6:0] exponent_rank2;

  assign exponent_rank1 = signed'({2'b0, beam_shift, 1'b0}) - 7'sd14;
  assign exponent_rank2 = signed'({2'b0, beam_shift, 1'b0}) - 7'sd15;

  // ==========================================================================
  // Gram block capture
  // ==========================================================================
  logic [18:0]        q11_q;
  logic signed [19:0] q12_re_q;
  logic signed [19:0] q12_im_q;

  always_ff @(posedge clk) begin
    if (token[TAP_Q11]) begin
      q11_q <= gram_re[18:0];
    end
    if (token[TAP_Q12]) begin
      q12_re_q <= gram_re;
      q12_im_q <= gram_im;
    end
  end

  // ==========================================================================
  // m11 and the diagonal part of the determinant
  // ==========================================================================
  // 2^(16-e) is added above the 16 fractional bits for e <= 0 and is a
  // single fractional bit otherwise. The diagonal term of the determinant
  // splits the same way around 2^(32-e).
  logic signed [6:0] exponent_m11;
  logic [15:0]       m11_carry;
  logic [15:0]       m11_fraction;
  logic [35:0]       m11;
  logic [15:0]       diagonal_carry;
  logic [31:0]       diagonal_fraction;
  logic [5:0]        diagonal_shift;
  logic [20:0]       diagonal_sum_q;
  logic [70:0]       diagonal_q;

  assign exponent_m11 = token_rank[TAP_Q22] ? exponent_rank2 : exponent_rank1;
  assign m11_carry    = exponent_m11 <= 0 ? 16'd1 << 4'(-exponent_m11) : 16'd0;
  assign m11_fraction = exponent_m11 > 0 ? 16'd1 << 4'(7'sd16 - exponent_m11) : 16'd0;
  assign m11          = {20'(q11_q) + 20'(m11_carry), m11_fraction};

  assign diagonal_carry    = exponent_rank2 <= 0 ? 16'd1 << 4'(-exponent_rank2) : 16'd0;
  assign diagonal_fraction = exponent_rank2 > 0 ? 32'd1 << 5'(7'sd32 - 2 * exponent_rank2) :
                             32'd0;
  assign diagonal_shift    = 6'(7'sd32 - exponent_rank2);

  logic [70:0] normalize_input_q;

  always_ff @(posedge clk) begin
    if (token[TAP_Q22]) begin
      diagonal_sum_q <= 21'(q11_q) + 21'(gram_re[18:0]) + 21'(diagonal_carry);
    end
    if (token[TAP_Q12]) begin
      if (token_rank[TAP_Q12]) begin
        diagonal_q <= (71'(diagonal_sum_q) << diagonal_shift) | 71'(diagonal_fraction);
      end else begin
        diagonal_q <= 71'(normalize_input_q[35:0]);
      end
    end
  end

  // ==========================================================================
  // Determinant
  // ==========================================================================
  // Products enter as q11 q22, q12.re^2, q12.im^2 and are subtracted from the
  // diagonal term in the order they leave. A rank-1 precoder passes m11
  // through unchanged.
  logic signed [19:0] det_a;
  logic signed [19:0] det_b;
  logic [39:0]        det_product;
  logic [39:0]        det_term;
  logic [39:0]        det_high_q;
  logic [31:0]        det_low_q;

  always_comb begin
    if (token[TAP_Q22]) begin
      det_a = 20'(q11_q);
      det_b = gram_re;
    end else if (token[TAP_Q12]) begin
      det_a = gram_re;
      det_b = gram_re;
    end else begin
      det_a = q12_im_q;
      det_b = q12_im_q;
    end
  end

  csi_projection_multiplier #(
    .A_WIDTH  (20),
    .B_WIDTH  (20),
    .SLICE    (10),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b1)
  ) u_det_multiplier (
    .clk     (clk),
    .a       (det_a),
    .b       (det_b),
    .product (det_product)
  );

  always_comb begin
    det_term = 40'd0;
    if ((token[TAP_DET_FIRST] && token_rank[TAP_DET_FIRST]) ||
        (token[TAP_DET_SECOND] && token_rank[TAP_DET_SECOND]) ||
        (token[TAP_DET_THIRD] && token_rank[TAP_DET_THIRD])) begin
      det_term = det_product;
    end
  end

  always_ff @(posedge clk) begin
    if (token[TAP_DET_FIRST]) begin
      det_high_q <= 40'(diagonal_q[70:32]) + det_term;
      det_low_q  <= diagonal_q[31:0];
    end else begin
      det_high_q <= det_high_q - det_term;
    end
  end

  // ==========================================================================
  // Normalization of m11 and of the determinant
  // ==========================================================================
  logic [6:0]  position;
  logic [15:0] mantissa;

  always_ff @(posedge clk) begin
    if (token[TAP_Q22]) begin
      normalize_input_q <= 71'(m11);
    end else if (token[TAP_DET_LOAD]) begin
      normalize_input_q <= {det_high_q[38:0], det_low_q};
    end
  end

  csi_projection_normalize u_normalize (
    .clk      (clk),
    .value    (normalize_input_q),
    .position (position),
    .mantissa (mantissa)
  );

  // ==========================================================================
  // Inverse square roots
  // ==========================================================================
  logic [15:0]       root_mantissa;
  logic signed [5:0] root_exponent;

  csi_projection_invsqrt u_invsqrt (
    .clk             (clk),
    .mantissa        (mantissa),
    .position        (position),
    .wide            (token[TAP_DET_NORM] & token_rank[TAP_DET_NORM]),
    .result_mantissa (root_mantissa),
    .result_exponent (root_exponent)
  );

  // ==========================================================================
  // Log-determinant
  // ==========================================================================
  // LOG2 of the mantissa is 15 2048 + LT[f], and the exponent is added back.
  logic [17:0]        log2_result;
  logic [6:0]         log2_position_q;
  logic signed [7:0]  log2_offset_q;
  logic signed [19:0] log2_sum;
  logic [16:0]        log_det_q;

  csi_log2 #(
    .WIDTH (16)
  ) u_log2 (
    .clk    (clk),
    .value  (mantissa),
    .result (log2_result)
  );

  assign log2_sum = 20'(log2_offset_q) * 20'sd2048 + 20'(log2_result);

  always_ff @(posedge clk) begin
    if (token[TAP_DET_NORM]) begin
      log2_position_q <= position;
    end
    if (token[TAP_OFFSET]) begin
      if (token_rank[TAP_OFFSET]) begin
        log2_offset_q <= 8'(2 * exponent_rank2) - 8'sd32 + signed'({1'b0, log2_position_q})
                         - 8'sd15;
      end else begin
        log2_offset_q <= 8'(exponent_rank1) - 8'sd16 + signed'({1'b0, log2_position_q})
                         - 8'sd15;
      end
    end
    if (token[TAP_LOG2]) begin
      if (log2_sum < 0) begin
        log_det_q <= 17'd0;
      end else if (log2_sum > 20'sd131071) begin
        log_det_q <= 17'h1FFFF;
      end else begin
        log_det_q <= log2_sum[16:0];
      end
    end
  end

  // ==========================================================================
  // Held floats
  // ==========================================================================
  logic [15:0]       m11_mantissa_q [4];
  logic signed [5:0] m11_exponent_q [4];
  logic [15:0]       s1_mantissa_q;
  logic signed [5:0] s1_exponent_q;
  logic [15:0]       isd_mantissa_q;
  logic signed [5:0] isd_exponent_q;

  always_ff @(posedge clk) begin
    if (token[TAP_M11_NORM]) begin
      m11_mantissa_q[0] <= mantissa;
      m11_exponent_q[0] <= 6'(signed'({1'b0, position}) - 8'sd16);
    end
    for (int k = 1; k < 4; k++) begin
      if (token[TAP_M11_NORM + 3 * k]) begin
        m11_mantissa_q[k] <= m11_mantissa_q[k-1];
        m11_exponent_q[k] <= m11_exponent_q[k-1];
      end
    end
    if (token[TAP_S1]) begin
      s1_mantissa_q <= root_mantissa;
      s1_exponent_q <= root_exponent;
    end
    if (token[TAP_ISD]) begin
      isd_mantissa_q <= root_mantissa;
      isd_exponent_q <= root_exponent;
    end
  end

  // ==========================================================================
  // Float products
  // ==========================================================================
  // One multiplier forms t1 = m11 s1, sq = s1 s1 and s2 = t1 isd.
  logic [15:0]       float_a;
  logic [15:0]       float_b;
  logic signed [7:0] float_exponent;
  logic signed [7:0] float_exponent_d [2];
  logic [31:0]       float_product;
  logic [4:0]        float_shift;
  logic [15:0]       float_mantissa_q;
  logic signed [5:0] float_exponent_q;
  logic [15:0]       t1_mantissa_q;
  logic signed [5:0] t1_exponent_q;
  logic [15:0]       sq_mantissa_q;
  logic signed [5:0] sq_exponent_q;
  logic [15:0]       s2_mantissa_q;
  logic signed [5:0] s2_exponent_q;

  always_comb begin
    if (token[TAP_T1_IN]) begin
      float_a        = m11_mantissa_q[3];
      float_b        = s1_mantissa_q;
      float_exponent = 8'(m11_exponent_q[3]) + 8'(s1_exponent_q) - 8'sd15;
    end else if (token[TAP_SQ_IN]) begin
      float_a        = s1_mantissa_q;
      float_b        = s1_mantissa_q;
      float_exponent = 8'(s1_exponent_q) + 8'(s1_exponent_q) - 8'sd15;
    end else begin
      float_a        = t1_mantissa_q;
      float_b        = isd_mantissa_q;
      float_exponent = 8'(t1_exponent_q) + 8'(isd_exponent_q) - 8'sd15;
    end
  end

  csi_projection_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .SLICE   (8)
  ) u_float_multiplier (
    .clk     (clk),
    .a       (float_a),
    .b       (float_b),
    .product (float_product)
  );

  always_ff @(posedge clk) begin
    float_exponent_d[0] <= float_exponent;
    float_exponent_d[1] <= float_exponent_d[0];
  end

  // Every product lies in [2^28, 2^32), so q = bitlen - 16 is 13 to 16.
  always_comb begin
    if (float_product[31]) begin
      float_shift = 5'd16;
    end else if (float_product[30]) begin
      float_shift = 5'd15;
    end else if (float_product[29]) begin
      float_shift = 5'd14;
    end else begin
      float_shift = 5'd13;
    end
  end

  always_ff @(posedge clk) begin
    float_mantissa_q <= 16'(float_product >> float_shift);
    float_exponent_q <= 6'(float_exponent_d[1] + 8'(float_shift));
  end

  always_ff @(posedge clk) begin
    if (token[TAP_T1]) begin
      t1_mantissa_q <= float_mantissa_q;
      t1_exponent_q <= float_exponent_q;
    end
    if (token[TAP_SQ]) begin
      sq_mantissa_q <= float_mantissa_q;
      sq_exponent_q <= float_exponent_q;
    end
    if (token[TAP_S2]) begin
      s2_mantissa_q <= float_mantissa_q;
      s2_exponent_q <= float_exponent_q;
    end
  end

  // ==========================================================================
  // l21
  // ==========================================================================
  // q12 waits for sq in registers that each advance once per precoder. The
  // last one holds -q12.im, the real part of l21's numerator conj(q12).
  logic signed [19:0] q12_re_delay [4];
  logic signed [19:0] q12_im_delay [4];
  logic signed [20:0] numerator_re_q;
  logic signed [20:0] numerator_im_q;
  logic [5:0]         l21_shift_q;

  always_ff @(posedge clk) begin
    if (token[TAP_Q12 + 3]) begin
      q12_re_delay[0] <= q12_re_q;
      q12_im_delay[0] <= q12_im_q;
    end
    for (int k = 1; k < 4; k++) begin
      if (token[TAP_Q12 + 3 * (k + 1)]) begin
        q12_re_delay[k] <= q12_re_delay[k-1];
        q12_im_delay[k] <= q12_im_delay[k-1];
      end
    end
    if (token[TAP_Q12 + 15]) begin
      numerator_re_q <= 21'(q12_re_delay[3]);
      numerator_im_q <= -21'(q12_im_delay[3]);
    end
    if (token[TAP_L21_RE_IN]) begin
      l21_shift_q <= 6'(6'sd15 - sq_exponent_q);
    end
  end

  logic signed [20:0] l21_a;
  logic [36:0]        l21_product;

  assign l21_a = token[TAP_L21_RE_IN] ? numerator_re_q : numerator_im_q;

  csi_projection_multiplier #(
    .A_WIDTH  (21),
    .B_WIDTH  (16),
    .SLICE    (8),
    .A_SIGNED (1'b1)
  ) u_l21_multiplier (
    .clk     (clk),
    .a       (l21_a),
    .b       (sq_mantissa_q),
    .product (l21_product)
  );

  // shift(P, sq.x - 3) is taken as (P << 12) >>> (15 - sq.x), and the
  // saturation test is made before the register.
  logic signed [48:0] l21_scaled;
  logic               l21_overflow_q;
  logic               l21_sign_q;
  logic [16:0]        l21_low_q;
  logic [16:0]        l21_q;

  assign l21_scaled = signed'({l21_product, 12'b0}) >>> l21_shift_q;

  always_ff @(posedge clk) begin
    l21_overflow_q <= l21_scaled[48:16] != {33{l21_scaled[48]}};
    l21_sign_q     <= l21_scaled[48];
    l21_low_q      <= l21_scaled[16:0];
  end

  always_ff @(posedge clk) begin
    if (l21_overflow_q) begin
      l21_q <= l21_sign_q ? 17'h10000 : 17'h0FFFF;
    end else begin
      l21_q <= l21_low_q;
    end
  end

  // ==========================================================================
  // Covariance words
  // ==========================================================================
  logic [38:0] word0_delay [3];

  always_ff @(posedge clk) begin
    if (token[TAP_T1_IN]) begin
      word0_delay[0] <= {log_det_q, s1_exponent_q, s1_mantissa_q};
    end
    if (token[TAP_T1_IN + 3]) begin
      word0_delay[1] <= word0_delay[0];
    end
    if (token[TAP_T1_IN + 6]) begin
      word0_delay[2] <= word0_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (token[TAP_WORD0]) begin
      cov_wdata <= word0_delay[2];
    end else if (token[TAP_WORD1]) begin
      cov_wdata <= token_rank[TAP_WORD1] ? {l21_q, s2_exponent_q, s2_mantissa_q} : 39'd0;
    end else if (token[TAP_WORD2]) begin
      cov_wdata <= token_rank[TAP_WORD2] ? {22'd0, l21_q} : 39'd0;
    end
  end

endmodule
