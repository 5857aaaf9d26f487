// ============================================================================
// csi_projection_beam.sv : beam former of one point
// ============================================================================
module csi_projection_beam (
  input  logic        clk,
  input  logic [63:0] channel_data,
  input  logic [3:0]  beam_shift,
  input  logic        hold_load,
  input  logic [1:0]  hold_antenna,
  input  logic [2:0]  beam,
  output logic [63:0] bank_wdata
);

  localparam logic signed [15:0] DIAGONAL = 16'sd23170;

  // ==========================================================================
  // Channel word register and diagonal weight products
  // ==========================================================================
  logic [63:0]        channel_q;
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;
  logic signed [15:0] first_re_q;
  logic signed [15:0] first_im_q;
  logic signed [15:0] second_re_q;
  logic signed [15:0] second_im_q;
  logic signed [30:0] weighted_re_q;
  logic signed [30:0] weighted_im_q;

  assign first_re  = channel_q[15:0];
  assign first_im  = channel_q[31:16];
  assign second_re = channel_q[47:32];
  assign second_im = channel_q[63:48];

  always_ff @(posedge clk) begin
    channel_q     <= channel_data;
    first_re_q    <= first_re;
    first_im_q    <= first_im;
    second_re_q   <= second_re;
    second_im_q   <= second_im;
    weighted_re_q <= 31'(second_re * DIAGONAL);
    weighted_im_q <= 31'(second_im * DIAGONAL);
  end

  // ==========================================================================
  // Hold registers, one per receive antenna
  // ==========================================================================
  // Only the sum bits from 2^14 up are kept, with a flag for a nonzero
  // remainder, because the negated sum then floors as -D - 1 instead of -D.
  logic signed [31:0] difference;
  logic signed [31:0] sum;

  assign difference = 32'(weighted_re_q) - 32'(weighted_im_q);
  assign sum        = 32'(weighted_re_q) + 32'(weighted_im_q);

  logic signed [15:0] hold_first_re  [4];
  logic signed [15:0] hold_first_im  [4];
  logic signed [15:0] hold_second_re [4];
  logic signed [15:0] hold_second_im [4];
  logic signed [17:0] hold_difference [4];
  logic signed [17:0] hold_sum        [4];
  logic               hold_difference_rest [4];
  logic               hold_sum_rest        [4];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (hold_load && hold_antenna == 2'(r)) begin
        hold_first_re[r]        <= first_re_q;
        hold_first_im[r]        <= first_im_q;
        hold_second_re[r]       <= second_re_q;
        hold_second_im[r]       <= second_im_q;
        hold_difference[r]      <= difference[31:14];
        hold_sum[r]             <= sum[31:14];
        hold_difference_rest[r] <= difference[13:0] != 14'b0;
        hold_sum_rest[r]        <= sum[13:0] != 14'b0;
      end
    end
  end

  // ==========================================================================
  // Stage 1: element sums floored at 2^14
  // ==========================================================================
  // Every weight term is one of +-2^15 h1.re, +-2^15 h1.im, +-23170 (h1.re -
  // h1.im) and +-23170 (h1.re + h1.im), and 2^15 h0 is a multiple of 2^14.
  typedef enum logic [1:0] {
    TERM_SECOND_RE,
    TERM_SECOND_IM,
    TERM_DIFFERENCE,
    TERM_SUM
  } term_t;

  term_t term_re;
  term_t term_im;
  logic  negate_re;
  logic  negate_im;

  always_comb begin
    case (beam)
      3'd0: begin
        term_re   = TERM_SECOND_RE;
        negate_re = 1'b0;
        term_im   = TERM_SECOND_IM;
        negate_im = 1'b0;
      end
      3'd1: begin
        term_re   = TERM_DIFFERENCE;
        negate_re = 1'b0;
        term_im   = TERM_SUM;
        negate_im = 1'b0;
      end
      3'd2: begin
        term_re   = TERM_SECOND_IM;
        negate_re = 1'b1;
        term_im   = TERM_SECOND_RE;
        negate_im = 1'b0;
      end
      3'd3: begin
        term_re   = TERM_SUM;
        negate_re = 1'b1;
        term_im   = TERM_DIFFERENCE;
        negate_im = 1'b0;
      end
      3'd4: begin
        term_re   = TERM_SECOND_RE;
        negate_re = 1'b1;
        term_im   = TERM_SECOND_IM;
        negate_im = 1'b1;
      end
      3'd5: begin
        term_re   = TERM_DIFFERENCE;
        negate_re = 1'b1;
        term_im   = TERM_SUM;
        negate_im = 1'b1;
      end
      3'd6: begin
        term_re   = TERM_SECOND_IM;
        negate_re = 1'b0;
        term_im   = TERM_SECOND_RE;
        negate_im = 1'b1;
      end
      default: begin
        term_re   = TERM_SUM;
        negate_re = 1'b0;
        term_im   = TERM_DIFFERENCE;
        negate_im = 1'b1;
      end
    endcase
  end

  logic signed [18:0] floored_re_q [4];
  logic signed [18:0] floored_im_q [4];

  for (genvar r = 0; r < 4; r++) begin : g_element
    logic signed [18:0] source_re;
    logic signed [18:0] source_im;
    logic               rest_re;
    logic               rest_im;
    logic               carry_re;
    logic               carry_im;

    always_comb begin
      case (term_re)
        TERM_SECOND_RE: begin
          source_re = {{2{hold_second_re[r][15]}}, hold_second_re[r], 1'b0};
          rest_re   = 1'b0;
        end
        TERM_SECOND_IM: begin
          source_re = {{2{hold_second_im[r][15]}}, hold_second_im[r], 1'b0};
          rest_re   = 1'b0;
        end
        TERM_DIFFERENCE: begin
          source_re = 19'(hold_difference[r]);
          rest_re   = hold_difference_rest[r];
        end
        default: begin
          source_re = 19'(hold_sum[r]);
          rest_re   = hold_sum_rest[r];
        end
      endcase
      case (term_im)
        TERM_SECOND_RE: begin
          source_im = {{2{hold_second_re[r][15]}}, hold_second_re[r], 1'b0};
          rest_im   = 1'b0;
        end
        TERM_SECOND_IM: begin
          source_im = {{2{hold_second_im[r][15]}}, hold_second_im[r], 1'b0};
          rest_im   = 1'b0;
        end
        TERM_DIFFERENCE: begin
          source_im = 19'(hold_difference[r]);
          rest_im   = hold_difference_rest[r];
        end
        default: begin
          source_im = 19'(hold_sum[r]);
          rest_im   = hold_sum_rest[r];
        end
      endcase
    end

    assign carry_re = negate_re & ~rest_re;
    assign carry_im = negate_im & ~rest_im;

    logic signed [18:0] base_re;
    logic signed [18:0] base_im;

    assign base_re = {{2{hold_first_re[r][15]}}, hold_first_re[r], 1'b0};
    assign base_im = {{2{hold_first_im[r][15]}}, hold_first_im[r], 1'b0};

    always_ff @(posedge clk) begin
      floored_re_q[r] <= base_re + (negate_re ? ~source_re : source_re) + 19'(carry_re);
      floored_im_q[r] <= base_im + (negate_im ? ~source_im : source_im) + 19'(carry_im);
    end
  end

  // ==========================================================================
  // Stage 2: beam shift, rounding and clamp
  // ==========================================================================
  function automatic logic [7:0] round_clamp(logic signed [18:0] floored, logic [3:0] bits);
    logic signed [18:0] shifted;
    logic signed [18:0] rounded;
    shifted = floored >>> bits;
    rounded = shifted >>> 1;
    if (shifted[0]) begin
      rounded = rounded + 19'sd1;
    end
    if (rounded > 19'sd127) begin
      return 8'sd127;
    end else if (rounded < -19'sd127) begin
      return -8'sd127;
    end
    return rounded[7:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      bank_wdata[16*r +: 8]     <= round_clamp(floored_re_q[r], beam_shift);
      bank_wdata[16*r + 8 +: 8] <= round_clamp(floored_im_q[r], beam_shift);
    end
  end

endmodule
