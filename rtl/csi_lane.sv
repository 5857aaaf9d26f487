// ============================================================================
// csi_lane.sv : one scoring lane of the hypothesis search
// ============================================================================
module csi_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        group_clk,
  input  logic        lane_enable,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] beam_a0,
  input  logic [63:0] beam_a1,
  input  logic [63:0] beam_b0,
  input  logic [63:0] beam_b1,
  input  logic [38:0] cov_a,
  input  logic [38:0] cov_b,
  input  logic [1:0]  capture_beam,
  input  logic [2:0]  capture_cov_a,
  input  logic        capture_cov_b,
  input  logic        item_valid,
  input  logic        rank_a,
  input  logic        rank_b,
  input  logic [4:0]  index_a,
  input  logic [4:0]  index_b,
  input  logic [3:0]  beam_shift_b,
  input  logic [15:0] item_tag,
  output logic        score_valid,
  output logic [17:0] score,
  output logic [15:0] score_tag,
  output logic        busy
);

  localparam int LANE_LATENCY = 47;

  // ==========================================================================
  // Schedule, in cycles after item_valid
  // ==========================================================================
  // Every item runs the same schedule whatever its ranks. A result register
  // is rewritten by the next item no earlier than 16 cycles after this one
  // writes it, and every read below falls inside that window.
  localparam int LOAD_CYCLE      = 1;
  localparam int CROSS_ISSUE     = 2;
  localparam int CROSS_SUM       = 4;
  localparam int WHITEN_ISSUE    = 8;
  localparam int WHITEN_SUM      = 11;
  localparam int SECOND_CYCLE    = 15;
  localparam int SCHUR_ISSUE     = 20;
  localparam int SCHUR_SUM       = 22;
  localparam int THIRD_CYCLE     = 31;
  localparam int DIAGONAL_FIRST  = 35;
  localparam int DIAGONAL_SECOND = 36;
  localparam int NORMALIZE_CYCLE = 37;
  localparam int DET_ISSUE       = 38;
  localparam int OFFDIAG_RE      = 39;
  localparam int OFFDIAG_IM      = 40;
  localparam int DET_SUM         = 40;
  localparam int CAPACITY_CYCLE  = 45;
  localparam int SCORE_CYCLE     = 46;

  // ==========================================================================
  // Functions
  // ==========================================================================
  function automatic logic [3:0] window_phase(input logic [15:0] window);
    window_phase = '0;
    for (int c = 0; c < 16; c++) begin
      if (window[c]) begin
        window_phase = window_phase | 4'(c);
      end
    end
  endfunction

  // Layer column element b0 + j^turn b1, as {im, re} with 9-bit parts
  function automatic logic [17:0] column_element(
    input logic [15:0] first,
    input logic [15:0] second,
    input logic [1:0]  turn
  );
    logic signed [8:0] first_re;
    logic signed [8:0] first_im;
    logic signed [8:0] second_re;
    logic signed [8:0] second_im;
    logic signed [8:0] turned_re;
    logic signed [8:0] turned_im;
    logic signed [8:0] sum_re;
    logic signed [8:0] sum_im;
    first_re  = {first[7], first[7:0]};
    first_im  = {first[15], first[15:8]};
    second_re = {second[7], second[7:0]};
    second_im = {second[15], second[15:8]};
    case (turn)
      2'd0: begin
        turned_re = second_re;
        turned_im = second_im;
      end
      2'd1: begin
        turned_re = -second_im;
        turned_im = second_re;
      end
      2'd2: begin
        turned_re = -second_re;
        turned_im = -second_im;
      end
      default: begin
        turned_re = second_im;
        turned_im = -second_re;
      end
    endcase
    sum_re = first_re + turned_re;
    sum_im = first_im + turned_im;
    column_element = {sum_im, sum_re};
  endfunction

  function automatic logic signed [23:0] saturate_24(input logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      saturate_24 = 24'sd8388607;
    end else if (value < -27'sd8388608) begin
      saturate_24 = -24'sd8388608;
    end else begin
      saturate_24 = value[23:0];
    end
  endfunction

  function automatic logic signed [22:0] saturate_23(input logic signed [68:0] value);
    if (value > 69'sd4194303) begin
      saturate_23 = 23'sd4194303;
    end else if (value < -69'sd4194304) begin
      saturate_23 = -23'sd4194304;
    end else begin
      saturate_23 = value[22:0];
    end
  endfunction

  function automatic logic signed [24:0] saturate_25(input logic signed [51:0] value);
    if (value > 52'sd16777215) begin
      saturate_25 = 25'sd16777215;
    end else if (value < -52'sd16777216) begin
      saturate_25 = -25'sd16777216;
    end else begin
      saturate_25 = value[24:0];
    end
  endfunction

  // ==========================================================================
  // Item timeline
  // ==========================================================================
  logic [LANE_LATENCY:1] live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {live[LANE_LATENCY-1:1], item_valid};
    end
  end

  assign score_valid = live[LANE_LATENCY];

  // Registered from the previous bits, so it equals the OR of live
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= item_valid || (|live[LANE_LATENCY-1:1]);
    end
  end

  // ==========================================================================
  // Operand capture
  // ==========================================================================
  // Each group of enable registers below runs on a clock gate that opens for
  // the OR of the group's enables, and every register keeps its own enable,
  // so an extra edge from its gate loads nothing. Stage 2 and 3 load in the
  // cycle of the second capture and share the capture clock. The group gates
  // take the free clock with the lane clock's enable in theirs, which gives
  // the edges of a group gate under the lane gate with one gate level less
  // on the tree.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = |{capture_beam, capture_cov_a, capture_cov_b, item_valid,
                            live[SECOND_CYCLE], live[THIRD_CYCLE]};

  csi_clock_gate u_capture_clock_gate (
    .clk         (group_clk),
    .enable      (lane_enable & capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // Index order of the beam buses: A pol 0, A pol 1, B pol 0, B pol 1
  logic [1:0][3:0][63:0] captured_beam;
  logic [38:0]           captured_word0;
  logic [38:0]           captured_word1;
  logic [16:0]           captured_word2;
  logic [16:0]           captured_lb;

  always_ff @(posedge capture_clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      if (capture_beam[layer]) begin
        captured_beam[layer] <= {beam_b1, beam_b0, beam_a1, beam_a0};
      end
    end
    if (capture_cov_a[0]) begin
      captured_word0 <= cov_a;
    end
    if (capture_cov_a[1]) begin
      captured_word1 <= cov_a;
    end
    if (capture_cov_a[2]) begin
      captured_word2 <= cov_a[16:0];
    end
    if (capture_cov_b) begin
      captured_lb <= cov_b[38:22];
    end
  end

  // Descriptor of the item, held one cycle until the operands move on. The
  // S shift right amount is 16 - eB = 28 + kB - 2 BSB.
  logic        pending_rank_a;
  logic        pending_rank_b;
  logic [1:0]  pending_turn_a;
  logic [1:0]  pending_turn_b;
  logic [4:0]  pending_shift;
  logic [15:0] pending_tag;

  always_ff @(posedge capture_clk) begin
    if (item_valid) begin
      pending_rank_a  <= rank_a;
      pending_rank_b  <= rank_b;
      pending_turn_a  <= rank_a ? {1'b0, index_a[0]} : index_a[1:0];
      pending_turn_b  <= rank_b ? {1'b0, index_b[0]} : index_b[1:0];
      pending_shift   <= 5'd30 + 5'(rank_b) - {beam_shift_b, 1'b0};
      pending_tag     <= item_tag;
    end
  end

  // ==========================================================================
  // First stage registers
  // ==========================================================================
  // Loaded in the cycle after item_valid, so that a capture in that cycle
  // already belongs to the next item.
  logic [1:0][3:0][63:0] stage1_beam;
  logic [21:0]           stage1_s1;
  logic signed [17:0]    stage1_bound;
  logic [38:0]           stage1_word1;
  logic [16:0]           stage1_word2;
  logic                  stage1_rank_a;
  logic                  stage1_rank_b;
  logic [1:0]            stage1_turn_a;
  logic [1:0]            stage1_turn_b;
  logic [4:0]            stage1_shift;
  logic [15:0]           stage1_tag;
  logic                  load_clk;

  csi_clock_gate u_load_clock_gate (
    .clk         (group_clk),
    .enable      (lane_enable & live[LOAD_CYCLE]),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (live[LOAD_CYCLE]) begin
      stage1_beam    <= captured_beam;
      stage1_s1      <= captured_word0[21:0];
      stage1_bound   <= $signed({1'b0, captured_lb}) - $signed({1'b0, captured_word0[38:22]});
      stage1_word1   <= captured_word1;
      stage1_word2   <= captured_word2;
      stage1_rank_a  <= pending_rank_a;
      stage1_rank_b  <= pending_rank_b;
      stage1_turn_a  <= pending_turn_a;
      stage1_turn_b  <= pending_turn_b;
      stage1_shift   <= pending_shift;
      stage1_tag     <= pending_tag;
    end
  end

  // Forward substitution factor of A
  logic signed [16:0] l21_re;
  logic signed [16:0] l21_im;

  assign l21_re = stage1_word1[38:22];
  assign l21_im = stage1_word2;

  // Phase powers of the layers, j^n for layer 1 and -j^n for layer 2
  logic [1:0] turn_a [2];
  logic [1:0] turn_b [2];

  assign turn_a[0] = stage1_turn_a;
  assign turn_a[1] = stage1_turn_a + 2'd2;
  assign turn_b[0] = stage1_turn_b;
  assign turn_b[1] = stage1_turn_b + 2'd2;

  // ==========================================================================
  // Second and third stage registers
  // ==========================================================================
  logic [15:0]        stage2_s1_mantissa;
  logic signed [5:0]  stage2_s1_exponent;
  logic [15:0]        stage2_s2_mantissa;
  logic signed [5:0]  stage2_s2_exponent;
  logic               stage2_rank_a;
  logic               stage2_rank_b;
  logic [4:0]         stage2_shift;
  logic signed [17:0] stage2_bound;
  logic [15:0]        stage2_tag;

  always_ff @(posedge capture_clk) begin
    if (live[SECOND_CYCLE]) begin
      stage2_s1_mantissa <= stage1_s1[15:0];
      stage2_s1_exponent <= stage1_s1[21:16];
      stage2_s2_mantissa <= stage1_word1[15:0];
      stage2_s2_exponent <= stage1_word1[21:16];
      stage2_rank_a      <= stage1_rank_a;
      stage2_rank_b      <= stage1_rank_b;
      stage2_shift       <= stage1_shift;
      stage2_bound       <= stage1_bound;
      stage2_tag         <= stage1_tag;
    end
  end

  logic               stage3_rank_b;
  logic [4:0]         stage3_shift;
  logic signed [17:0] stage3_bound;
  logic [15:0]        stage3_tag;

  always_ff @(posedge capture_clk) begin
    if (live[THIRD_CYCLE]) begin
      stage3_rank_b <= stage2_rank_b;
      stage3_shift  <= stage2_shift;
      stage3_bound  <= stage2_bound;
      stage3_tag    <= stage2_tag;
    end
  end

  // ==========================================================================
  // Cross term and Gram block
  // ==========================================================================
  // Phase c takes x(i, j) with i = c[3], j = c[2] and antenna c[1:0]. The
  // Gram block takes q11, q22, q12 real and q12 imaginary in the groups c[3:2]
  // of the same antenna.
  logic [3:0]  cross_phase;
  logic [1:0]  cross_antenna;
  logic        cross_layer_a;
  logic        cross_layer_b;
  logic [1:0]  gram_group;
  logic [17:0] element_a;
  logic [17:0] element_b1;
  logic [17:0] element_b2;
  logic [17:0] gram_u;
  logic [17:0] gram_v;

  assign cross_phase   = window_phase(live[CROSS_ISSUE +: 16]);
  assign cross_antenna = cross_phase[1:0];
  assign cross_layer_a = cross_phase[3];
  assign cross_layer_b = cross_phase[2];
  assign gram_group    = cross_phase[3:2];

  assign element_a  = column_element(stage1_beam[cross_layer_a][0][16*cross_antenna +: 16],
                                     stage1_beam[cross_layer_a][1][16*cross_antenna +: 16],
                                     turn_a[cross_layer_a]);
  assign element_b1 = column_element(stage1_beam[0][2][16*cross_antenna +: 16],
                                     stage1_beam[0][3][16*cross_antenna +: 16],
                                     turn_b[0]);
  assign element_b2 = column_element(stage1_beam[1][2][16*cross_antenna +: 16],
                                     stage1_beam[1][3][16*cross_antenna +: 16],
                                     turn_b[1]);

  assign gram_u = (gram_group == 2'd1) ? element_b2 : element_b1;
  assign gram_v = gram_group[1] ? element_b2 : gram_u;

  // Operands; the Gram block takes p q + s t, or p q - s t for q12 imaginary
  logic [17:0]       cross_a;
  logic [17:0]       cross_b;
  logic signed [8:0] gram_p;
  logic signed [8:0] gram_q;
  logic signed [8:0] gram_s;
  logic signed [8:0] gram_t;

  always_ff @(posedge clk) begin
    cross_a <= element_a;
    cross_b <= cross_layer_b ? element_b2 : element_b1;
    gram_p  <= gram_u[8:0];
    gram_s  <= gram_u[17:9];
    if (gram_group == 2'd3) begin
      gram_q <= gram_v[17:9];
      gram_t <= gram_v[8:0];
    end else begin
      gram_q <= gram_v[8:0];
      gram_t <= gram_v[17:9];
    end
  end

  // Products of conj(a) b
  logic signed [8:0]  cross_a_re;
  logic signed [8:0]  cross_a_im;
  logic signed [8:0]  cross_b_re;
  logic signed [8:0]  cross_b_im;
  logic signed [17:0] cross_rr;
  logic signed [17:0] cross_ii;
  logic signed [17:0] cross_ri;
  logic signed [17:0] cross_ir;
  logic signed [17:0] gram_pq;
  logic signed [17:0] gram_st;

  assign cross_a_re = cross_a[8:0];
  assign cross_a_im = cross_a[17:9];
  assign cross_b_re = cross_b[8:0];
  assign cross_b_im = cross_b[17:9];

  always_ff @(posedge clk) begin
    cross_rr <= cross_a_re * cross_b_re;
    cross_ii <= cross_a_im * cross_b_im;
    cross_ri <= cross_a_re * cross_b_im;
    cross_ir <= cross_a_im * cross_b_re;
    gram_pq  <= gram_p * gram_q;
    gram_st  <= gram_s * gram_t;
  end

  // Sums over the antennas
  logic [3:0]         cross_sum_phase;
  logic               cross_sum_active;
  logic               cross_sum_first;
  logic               cross_sum_last;
  logic signed [19:0] cross_acc_re;
  logic signed [19:0] cross_acc_im;
  logic signed [19:0] gram_acc;
  logic signed [19:0] cross_sum_re;
  logic signed [19:0] cross_sum_im;
  logic signed [19:0] gram_sum;
  logic signed [19:0] cross_re [2][2];
  logic signed [19:0] cross_im [2][2];
  logic signed [19:0] gram_11;
  logic signed [19:0] gram_22;
  logic signed [19:0] gram_12_re;
  logic signed [19:0] gram_12_im;

  assign cross_sum_phase  = window_phase(live[CROSS_SUM +: 16]);
  assign cross_sum_active = |live[CROSS_SUM +: 16];
  assign cross_sum_first  = (cross_sum_phase[1:0] == 2'd0);
  assign cross_sum_last   = cross_sum_active && (cross_sum_phase[1:0] == 2'd3);

  assign cross_sum_re = (cross_sum_first ? 20'sd0 : cross_acc_re) + cross_rr + cross_ii;
  assign cross_sum_im = (cross_sum_first ? 20'sd0 : cross_acc_im) + cross_ri - cross_ir;

  always_comb begin
    if (cross_sum_phase[3:2] == 2'd3) begin
      gram_sum = (cross_sum_first ? 20'sd0 : gram_acc) + gram_pq - gram_st;
    end else begin
      gram_sum = (cross_sum_first ? 20'sd0 : gram_acc) + gram_pq + gram_st;
    end
  end

  always_ff @(posedge clk) begin
    cross_acc_re <= cross_sum_re;
    cross_acc_im <= cross_sum_im;
    gram_acc     <= gram_sum;
  end

  // Cross term and Gram block results
  logic cross_clk;

  csi_clock_gate u_cross_clock_gate (
    .clk         (group_clk),
    .enable      (lane_enable & cross_sum_last),
    .test_enable (test_enable),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    if (cross_sum_last) begin
      cross_re[cross_sum_phase[3]][cross_sum_phase[2]] <= cross_sum_re;
      cross_im[cross_sum_phase[3]][cross_sum_phase[2]] <= cross_sum_im;
    end
    if (cross_sum_last && (cross_sum_phase[3:2] == 2'd0)) begin
      gram_11 <= gram_sum;
    end
    if (cross_sum_last && (cross_sum_phase[3:2] == 2'd1)) begin
      gram_22 <= gram_sum;
    end
    if (cross_sum_last && (cross_sum_phase[3:2] == 2'd2)) begin
      gram_12_re <= gram_sum;
    end
    if (cross_sum_last && (cross_sum_phase[3:2] == 2'd3)) begin
      gram_12_im <= gram_sum;
    end
  end

  // ==========================================================================
  // Forward substitution and whitening on one multiplier
  // ==========================================================================
  // Phases 0 to 7 form l21 x1j (l21 part c[0], x1j with j = c[2]), whose
  // pairs give (l21 x1j) >>> 12, real part for c[1] = 0. Phases 8 to 15
  // whiten row c[2], column c[1], imaginary part if c[0]:
  //   w = sat(shift(z s.m, s.x - 3), 23), z1j = x1j, z2j = sat(x2j - pre, 24)
  // The whitening shift is taken as a right shift of the product placed 28
  // bits up, 31 - s.x places.
  logic [3:0]         whiten_phase;
  logic               whiten_row;
  logic               whiten_column;
  logic               whiten_part;
  logic signed [19:0] whiten_x1;
  logic signed [19:0] whiten_x2;
  logic signed [25:0] whiten_pre;
  logic signed [26:0] whiten_diff;
  logic signed [23:0] whiten_source;
  logic signed [23:0] whiten_a;
  logic signed [16:0] whiten_b;
  logic [5:0]         whiten_shift;
  logic [5:0]         whiten_shift_d1;
  logic [5:0]         whiten_shift_d2;
  logic signed [25:0] forward_re [2];
  logic signed [25:0] forward_im [2];

  assign whiten_phase  = window_phase(live[WHITEN_ISSUE +: 16]);
  assign whiten_row    = whiten_phase[2];
  assign whiten_column = whiten_phase[3] ? whiten_phase[1] : whiten_phase[2];
  assign whiten_part   = whiten_phase[3] ? whiten_phase[0] : (whiten_phase[0] ^ whiten_phase[1]);

  assign whiten_x1   = whiten_part ? cross_im[0][whiten_column] : cross_re[0][whiten_column];
  assign whiten_x2   = whiten_part ? cross_im[1][whiten_column] : cross_re[1][whiten_column];
  assign whiten_pre  = whiten_part ? forward_im[whiten_column] : forward_re[whiten_column];
  assign whiten_diff = whiten_x2 - whiten_pre;

  always_comb begin
    whiten_source = 24'(whiten_x1);
    if (whiten_phase[3] && whiten_row) begin
      whiten_source = saturate_24(whiten_diff);
    end
  end

  always_ff @(posedge clk) begin
    whiten_a <= whiten_source;
    if (!whiten_phase[3]) begin
      whiten_b <= whiten_phase[0] ? l21_im : l21_re;
    end else if (whiten_row) begin
      whiten_b <= {1'b0, stage2_s2_mantissa};
    end else begin
      whiten_b <= {1'b0, stage2_s1_mantissa};
    end
    if (whiten_row) begin
      whiten_shift <= 6'd31 - stage2_s2_exponent;
    end else begin
      whiten_shift <= 6'd31 - stage2_s1_exponent;
    end
    whiten_shift_d1 <= whiten_shift;
    whiten_shift_d2 <= whiten_shift_d1;
  end

  logic signed [32:0] whiten_low;
  logic signed [32:0] whiten_high;
  logic signed [40:0] whiten_product;

  csi_lane_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (17)
  ) u_whiten_multiplier (
    .clk  (clk),
    .a    (whiten_a),
    .b    (whiten_b),
    .low  (whiten_low),
    .high (whiten_high)
  );

  always_ff @(posedge clk) begin
    whiten_product <= (41'(whiten_high) <<< 8) + 41'(whiten_low);
  end

  // Forward pair sums, kept as the shifted value
  logic [3:0]         whiten_sum_phase;
  logic               whiten_sum_active;
  logic signed [36:0] forward_first;
  logic signed [37:0] forward_total;

  assign whiten_sum_phase  = window_phase(live[WHITEN_SUM +: 16]);
  assign whiten_sum_active = |live[WHITEN_SUM +: 16];
  assign forward_total     = whiten_sum_phase[1] ? forward_first + 38'(whiten_product)
                                                 : forward_first - 38'(whiten_product);

  always_ff @(posedge clk) begin
    if (!whiten_sum_phase[0]) begin
      forward_first <= whiten_product[36:0];
    end
  end

  // Forward substitution results
  logic forward_enable;
  logic forward_clk;

  assign forward_enable = whiten_sum_active && (whiten_sum_phase[3] == 1'b0) && whiten_sum_phase[0];

  csi_clock_gate u_forward_clock_gate (
    .clk         (group_clk),
    .enable      (lane_enable & forward_enable),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (whiten_sum_active && (whiten_sum_phase[3] == 1'b0) && whiten_sum_phase[0]) begin
      if (whiten_sum_phase[1]) begin
        forward_im[whiten_sum_phase[2]] <= forward_total[37:12];
      end else begin
        forward_re[whiten_sum_phase[2]] <= forward_total[37:12];
      end
    end
  end

  // Whitened columns; row 2 is zero for a rank-1 A
  logic               white_write;
  logic               white_row;
  logic               white_column;
  logic signed [68:0] white_shifted;
  logic signed [22:0] white_value;
  logic signed [22:0] white_re [2][2];
  logic signed [22:0] white_im [2][2];

  assign white_write   = whiten_sum_active && whiten_sum_phase[3];
  assign white_row     = whiten_sum_phase[2];
  assign white_column  = whiten_sum_phase[1];
  assign white_shifted = $signed({whiten_product, 28'b0}) >>> whiten_shift_d2;

  always_comb begin
    white_value = saturate_23(white_shifted);
    if (white_row && !stage2_rank_a) begin
      white_value = '0;
    end
  end

  // Whitened column registers
  logic white_clk;

  csi_clock_gate u_white_clock_gate (
    .clk         (group_clk),
    .enable      (lane_enable & white_write),
    .test_enable (test_enable),
    .gated_clk   (white_clk)
  );

  always_ff @(posedge white_clk) begin
    if (white_write && !whiten_sum_phase[0]) begin
      white_re[white_row][white_column] <= white_value;
    end
    if (white_write && whiten_sum_phase[0]) begin
      white_im[white_row][white_column] <= white_value;
    end
  end

  // ==========================================================================
  // Schur complement d = (qB << 12) - (sum conj(w) w >>> 12)
  // ==========================================================================
  // Phase c takes row i = c[3] and step c[2:0] of the table below, into the
  // target c[2:1] (d11, d22, d12 real, d12 imaginary). Each target starts
  // from (q << 24) + 4095 and subtracts its products, which gives the
  // floor of the shifted sum and the difference in one accumulator.
  //   step 0: w1.re w1.re   1: w1.im w1.im   2: w2.re w2.re   3: w2.im w2.im
  //   step 4: w1.re w2.re   5: w1.im w2.im   6: w1.re w2.im   7: w1.im w2.re (added)
  logic [3:0]         schur_phase;
  logic [2:0]         schur_step;
  logic               schur_row;
  logic               schur_a_column;
  logic               schur_a_im;
  logic               schur_b_column;
  logic               schur_b_im;
  logic signed [22:0] schur_a;
  logic signed [22:0] schur_b;

  assign schur_phase    = window_phase(live[SCHUR_ISSUE +: 16]);
  assign schur_step     = schur_phase[2:0];
  assign schur_row      = schur_phase[3];
  assign schur_a_column = (schur_step == 3'd2) || (schur_step == 3'd3);
  assign schur_a_im     = schur_step[0];
  assign schur_b_column = (schur_step >= 3'd2);
  assign schur_b_im     = (schur_step[2] && schur_step[1]) ? !schur_step[0] : schur_step[0];

  always_ff @(posedge clk) begin
    if (schur_a_im) begin
      schur_a <= white_im[schur_row][schur_a_column];
    end else begin
      schur_a <= white_re[schur_row][schur_a_column];
    end
    if (schur_b_im) begin
      schur_b <= white_im[schur_row][schur_b_column];
    end else begin
      schur_b <= white_re[schur_row][schur_b_column];
    end
  end

  logic signed [34:0] schur_low;
  logic signed [34:0] schur_high;

  csi_lane_multiplier #(
    .A_WIDTH (23),
    .B_WIDTH (23)
  ) u_schur_multiplier (
    .clk  (clk),
    .a    (schur_a),
    .b    (schur_b),
    .low  (schur_low),
    .high (schur_high)
  );

  // Accumulation
  logic [3:0]         schur_sum_phase;
  logic               schur_sum_active;
  logic [1:0]         schur_target;
  logic               schur_first;
  logic               schur_add;
  logic signed [19:0] schur_gram;
  logic signed [47:0] schur_start;
  logic signed [47:0] schur_previous;
  logic signed [47:0] schur_total;
  logic signed [47:0] schur_acc [4];

  assign schur_sum_phase  = window_phase(live[SCHUR_SUM +: 16]);
  assign schur_sum_active = |live[SCHUR_SUM +: 16];
  assign schur_target     = schur_sum_phase[2:1];
  assign schur_first      = !schur_sum_phase[3] && !schur_sum_phase[0];
  assign schur_add        = (schur_sum_phase[2:0] == 3'd7);

  always_comb begin
    case (schur_target)
      2'd0:    schur_gram = gram_11;
      2'd1:    schur_gram = gram_22;
      2'd2:    schur_gram = gram_12_re;
      default: schur_gram = gram_12_im;
    endcase
  end

  assign schur_start    = (48'(schur_gram) <<< 24) + 48'sd4095;
  assign schur_previous = schur_first ? schur_start : schur_acc[schur_target];

  always_comb begin
    if (schur_add) begin
      schur_total = schur_previous + (48'(schur_high) <<< 11) + 48'(schur_low);
    end else begin
      schur_total = schur_previous - (48'(schur_high) <<< 11) - 48'(schur_low);
    end
  end

  always_ff @(posedge clk) begin
    if (schur_sum_active) begin
      schur_acc[schur_target] <= schur_total;
    end
  end

  // ==========================================================================
  // S block through one shifter
  // ==========================================================================
  // The diagonals take shift(d, eB) + 4096, clamped at 4096. The off-diagonal
  // parts take sat(shift(d, eB - n), 25), which equals sat(shift(d, eB) >>> n,
  // 25) because both round toward minus infinity.
  logic [1:0]         scale_source;
  logic               scale_offdiag;
  logic [5:0]         scale_shift;
  logic signed [35:0] scale_d;
  logic signed [51:0] scale_shifted;
  logic [47:0]        scale_diagonal;
  logic [47:0]        s11;
  logic [47:0]        s22;
  logic [4:0]         normalize_shift;

  always_comb begin
    scale_source = 2'd0;
    if (live[DIAGONAL_SECOND]) begin
      scale_source = 2'd1;
    end
    if (live[OFFDIAG_RE]) begin
      scale_source = 2'd2;
    end
    if (live[OFFDIAG_IM]) begin
      scale_source = 2'd3;
    end
  end

  assign scale_offdiag  = scale_source[1];
  assign scale_shift    = scale_offdiag ? 6'(stage3_shift) + 6'(normalize_shift) : 6'(stage3_shift);
  assign scale_d        = schur_acc[scale_source][47:12];
  assign scale_shifted  = $signed({scale_d, 16'b0}) >>> scale_shift;
  assign scale_diagonal = scale_d[35] ? 48'd4096 : scale_shifted[47:0] + 48'd4096;

  // Diagonals and normalization
  logic diagonal_enable;
  logic diagonal_clk;

  assign diagonal_enable = live[DIAGONAL_FIRST] | live[DIAGONAL_SECOND] | live[NORMALIZE_CYCLE];

  csi_clock_gate u_diagonal_clock_gate (
    .clk         (group_clk),
    .enable      (lane_enable & diagonal_enable),
    .test_enable (test_enable),
    .gated_clk   (diagonal_clk)
  );

  always_ff @(posedge diagonal_clk) begin
    if (live[DIAGONAL_FIRST]) begin
      s11 <= scale_diagonal;
    end
    if (live[DIAGONAL_SECOND]) begin
      s22 <= scale_diagonal;
    end
  end

  // Normalization n = max(0, bitlen(max(S11, S22)) - 24)
  logic [47:0] normalize_either;
  logic [5:0]  normalize_length;

  assign normalize_either = s11 | s22;

  always_comb begin
    normalize_length = '0;
    for (int i = 0; i < 48; i++) begin
      if (normalize_either[i]) begin
        normalize_length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge diagonal_clk) begin
    if (live[NORMALIZE_CYCLE]) begin
      normalize_shift <= (normalize_length > 6'd24) ? 5'(normalize_length - 6'd24) : 5'd0;
    end
  end

  // ==========================================================================
  // Determinant S11' S22' - S12'.re^2 - S12'.im^2
  // ==========================================================================
  logic signed [24:0] det_a;
  logic signed [24:0] det_b;
  logic signed [24:0] det_offdiag;

  assign det_offdiag = saturate_25(scale_shifted);

  always_ff @(posedge clk) begin
    if (live[DET_ISSUE]) begin
      det_a <= {1'b0, 24'(s11 >> normalize_shift)};
      det_b <= {1'b0, 24'(s22 >> normalize_shift)};
    end else begin
      det_a <= det_offdiag;
      det_b <= det_offdiag;
    end
  end

  logic signed [37:0] det_low;
  logic signed [37:0] det_high;
  logic signed [49:0] det_product;
  logic signed [49:0] det_value;

  csi_lane_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (25)
  ) u_det_multiplier (
    .clk  (clk),
    .a    (det_a),
    .b    (det_b),
    .low  (det_low),
    .high (det_high)
  );

  assign det_product = (50'(det_high) <<< 12) + 50'(det_low);

  // The score registers reset, so the result clock also runs in reset.
  logic result_enable;
  logic result_clk;

  assign result_enable = live[DET_SUM] | live[DET_SUM + 1] | live[DET_SUM + 2] |
                         live[CAPACITY_CYCLE] | live[SCORE_CYCLE] | !rst_n;

  csi_clock_gate u_result_clock_gate (
    .clk         (group_clk),
    .enable      (lane_enable & result_enable),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (live[DET_SUM]) begin
      det_value <= det_product;
    end else if (live[DET_SUM + 1] || live[DET_SUM + 2]) begin
      det_value <= det_value - det_product;
    end
  end

  // ==========================================================================
  // Log2 and capacity term LS
  // ==========================================================================
  logic [47:0] log_operand;
  logic [17:0] log_result;

  assign log_operand = stage3_rank_b ? det_value[47:0] : s11;

  csi_log2 #(
    .WIDTH (48)
  ) u_log2 (
    .clk    (clk),
    .value  (log_operand),
    .result (log_result)
  );

  logic               det_positive;
  logic signed [19:0] log_signed;
  logic signed [19:0] normalize_offset;
  logic signed [19:0] capacity;

  assign det_positive     = !det_value[49] && (det_value != '0);
  assign log_signed       = $signed({2'b0, log_result});
  assign normalize_offset = ($signed({15'b0, normalize_shift}) - 20'sd12) <<< 12;

  always_ff @(posedge result_clk) begin
    if (live[CAPACITY_CYCLE]) begin
      if (!stage3_rank_b) begin
        capacity <= log_signed - 20'sd24576;
      end else if (!det_positive) begin
        capacity <= '0;
      end else begin
        capacity <= log_signed + normalize_offset;
      end
    end
  end

  // ==========================================================================
  // Clamps and score
  // ==========================================================================
  // The bound is LB - LA, so score = 2 max(LS, 0, LB - LA) - (LB - LA).
  logic signed [19:0] capacity_floor;
  logic signed [19:0] capacity_bound;
  logic signed [20:0] score_sum;

  assign capacity_floor = capacity[19] ? 20'sd0 : capacity;
  assign capacity_bound = (capacity_floor > 20'(stage3_bound)) ? capacity_floor : 20'(stage3_bound);
  assign score_sum      = (21'(capacity_bound) <<< 1) - 21'(stage3_bound);

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      score     <= '0;
      score_tag <= '0;
    end else if (live[SCORE_CYCLE]) begin
      score     <= (score_sum > 21'sd262143) ? 18'd262143 : score_sum[17:0];
      score_tag <= stage3_tag;
    end
  end

endmodule
