// ============================================================================
// csi_sequencer.sv : run state, pair order and hypothesis dealing
// ============================================================================
module csi_sequencer #(
  parameter int LANES        = 3,
  parameter int LANE_LATENCY = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Commands, events and status
  input  logic                   reg_reset_active,
  input  logic                   start_toggle,
  input  logic                   abort_toggle,
  output logic                   pair_done_toggle,
  output logic                   stream_error_toggle,
  output logic                   running,
  output logic                   busy,

  // Ingest
  output logic                   run,
  output logic                   flush,
  output logic                   restart,
  input  logic                   pair_ready,
  input  logic [3:0]             pair_nsb,
  input  logic [3:0]             pair_bsa,
  input  logic [3:0]             pair_bsb,
  input  logic [15:0]            pair_sequence,
  output logic                   pair_take,
  output logic                   pair_release,
  input  logic                   ingest_busy,
  input  logic                   stream_error,

  // Configuration of the pair in projection and scoring
  output logic [3:0]             current_nsb,
  output logic [3:0]             current_bsa,
  output logic [3:0]             current_bsb,
  output logic [15:0]            current_sequence,

  // Projection
  output logic                   projection_phase,
  output logic                   projection_start,
  input  logic                   projection_done,
  input  logic                   projection_busy,
  input  logic [3:0]             projection_bank_ce,
  input  logic [3:0]             projection_bank_we,
  input  logic [3:0][6:0]        projection_bank_address,
  input  logic [1:0]             projection_cov_ce,
  input  logic [1:0]             projection_cov_we,
  input  logic [1:0][10:0]       projection_cov_address,

  // Beam bank and covariance store ports
  output logic [3:0]             bank_ce,
  output logic [3:0]             bank_we,
  output logic [3:0][6:0]        bank_address,
  output logic [1:0]             cov_ce,
  output logic [1:0]             cov_we,
  output logic [1:0][10:0]       cov_address,

  // Lanes
  output logic                   scoring_phase,
  output logic [LANES-1:0][1:0]  capture_beam,
  output logic [LANES-1:0][2:0]  capture_cov_a,
  output logic [LANES-1:0]       capture_cov_b,
  output logic [LANES-1:0]       item_valid,
  output logic [LANES-1:0]       rank_a,
  output logic [LANES-1:0]       rank_b,
  output logic [LANES-1:0][4:0]  index_a,
  output logic [LANES-1:0][4:0]  index_b,
  output logic [LANES-1:0][15:0] item_tag,

  // Select
  output logic                   scoring_active,
  input  logic                   report_buffer_empty,
  input  logic                   report_pair_done,
  input  logic                   pair_scored
);

  // Hold the lane clock this long after an abort. The last item dealt before
  // the flush leaves select at most LANE_LATENCY + 12 cycles after it.
  localparam int DRAIN_CYCLES = LANE_LATENCY + 16;
  localparam int DRAIN_WIDTH  = $clog2(DRAIN_CYCLES + 1);

  typedef enum logic [3:0] {
    S_IDLE,
    S_TAKE,
    S_START,
    S_PROJECT,
    S_SETTLE,
    S_WAIT_EMPTY,
    S_SCORE,
    S_DRAIN,
    S_ABORT
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   pair_take_next;
  logic   issue;
  logic   last_item;

  // ==========================================================================
  // Command detectors and run state
  // ==========================================================================
  logic start_level_q;
  logic abort_level_q;
  logic command_enable;
  logic start_command;
  logic abort_command;
  logic running_q;
  logic flush_q;
  logic restart_q;

  // The detectors follow the toggles in every cycle and give no command while
  // either domain is in reset, so a reset of one side never starts or stops
  // the core.
  always_ff @(posedge clk) begin
    start_level_q <= start_toggle;
    abort_level_q <= abort_toggle;
  end

  assign command_enable = rst_n & ~reg_reset_active;
  assign start_command  = command_enable & (start_toggle ^ start_level_q);
  assign abort_command  = command_enable & (abort_toggle ^ abort_level_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      flush_q   <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      flush_q   <= abort_command & running_q;
      restart_q <= start_command & ~abort_command & ~running_q;
      if (abort_command) begin
        running_q <= 1'b0;
      end else if (start_command) begin
        running_q <= 1'b1;
      end
    end
  end

  assign run     = running_q;
  assign flush   = flush_q;
  assign restart = restart_q;
  assign running = running_q;

  // ==========================================================================
  // Event toggles and status
  // ==========================================================================
  logic pair_done_toggle_q;
  logic stream_error_toggle_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error_toggle_q <= 1'b0;
      busy_q                <= 1'b0;
    end else begin
      stream_error_toggle_q <= stream_error_toggle_q ^ stream_error;
      busy_q                <= ingest_busy | (state_q != S_IDLE);
    end
  end

  // The pair toggle belongs to the register side's count. It is cleared by
  // the register reset and kept through a core reset, so that a fourth
  // report accepted just before a core reset is still counted.
  always_ff @(posedge clk) begin
    if (reg_reset_active) begin
      pair_done_toggle_q <= 1'b0;
    end else begin
      pair_done_toggle_q <= pair_done_toggle_q ^ report_pair_done;
    end
  end

  assign pair_done_toggle    = pair_done_toggle_q;
  assign stream_error_toggle = stream_error_toggle_q;
  assign busy                = busy_q;

  // ==========================================================================
  // Pair configuration
  // ==========================================================================
  logic [3:0]  nsb_q;
  logic [3:0]  last_subband_q;
  logic [3:0]  bsa_q;
  logic [3:0]  bsb_q;
  logic [15:0] sequence_q;

  always_ff @(posedge clk) begin
    if (pair_take_next) begin
      nsb_q          <= pair_nsb;
      last_subband_q <= pair_nsb - 4'd1;
      bsa_q          <= pair_bsa;
      bsb_q          <= pair_bsb;
      sequence_q     <= pair_sequence;
    end
  end

  assign current_nsb      = nsb_q;
  assign current_bsa      = bsa_q;
  assign current_bsb      = bsb_q;
  assign current_sequence = sequence_q;

  // ==========================================================================
  // Pair state machine
  // ==========================================================================
  logic                   pair_take_q;
  logic                   pair_release_q;
  logic                   projection_start_q;
  logic                   projection_running_q;
  logic                   projection_phase_q;
  logic                   scoring_phase_q;
  logic                   scoring_active_q;
  logic [DRAIN_WIDTH-1:0] drain_count_q;
  logic                   drain_done;

  assign drain_done = drain_count_q == DRAIN_WIDTH'(DRAIN_CYCLES);

  always_comb begin
    state_next = state_q;
    case (state_q)
      S_IDLE: begin
        if (running_q && pair_ready) begin
          state_next = S_TAKE;
        end
      end
      S_TAKE: begin
        state_next = S_START;
      end
      S_START: begin
        state_next = S_PROJECT;
      end
      S_PROJECT: begin
        if (projection_done) begin
          state_next = S_SETTLE;
        end
      end
      S_SETTLE: begin
        if (!projection_busy) begin
          state_next = S_WAIT_EMPTY;
        end
      end
      S_WAIT_EMPTY: begin
        if (report_buffer_empty) begin
          state_next = S_SCORE;
        end
      end
      S_SCORE: begin
        if (issue && last_item) begin
          state_next = S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (pair_scored) begin
          state_next = S_IDLE;
        end
      end
      S_ABORT: begin
        if (drain_done && !projection_running_q && !projection_busy) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
    if (flush_q && state_q != S_IDLE) begin
      state_next = S_ABORT;
    end
  end

  assign pair_take_next = (state_q == S_IDLE) & (state_next == S_TAKE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // A running projection is never cut short: on an abort its clock stays on
  // until it has finished, and its results are overwritten by the next pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_take_q          <= 1'b0;
      pair_release_q       <= 1'b0;
      projection_start_q   <= 1'b0;
      projection_running_q <= 1'b0;
      projection_phase_q   <= 1'b0;
      scoring_phase_q      <= 1'b0;
      scoring_active_q     <= 1'b0;
    end else begin
      pair_take_q        <= pair_take_next;
      pair_release_q     <= (state_q == S_PROJECT) & (state_next == S_SETTLE);
      projection_start_q <= (state_q == S_START) & (state_next == S_PROJECT);
      if (projection_start_q) begin
        projection_running_q <= 1'b1;
      end else if (projection_done) begin
        projection_running_q <= 1'b0;
      end
      if (state_next == S_ABORT) begin
        projection_phase_q <= projection_phase_q;
        scoring_phase_q    <= scoring_phase_q;
      end else begin
        projection_phase_q <= (state_next == S_TAKE) | (state_next == S_START) |
                              (state_next == S_PROJECT) | (state_next == S_SETTLE);
        scoring_phase_q    <= (state_next == S_SCORE) | (state_next == S_DRAIN);
      end
      scoring_active_q <= (state_next == S_SCORE) | (state_next == S_DRAIN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_q || state_q != S_ABORT) begin
      drain_count_q <= '0;
    end else if (!drain_done) begin
      drain_count_q <= drain_count_q + DRAIN_WIDTH'(1);
    end
  end

  assign pair_take        = pair_take_q;
  assign pair_release     = pair_release_q;
  assign projection_start = projection_start_q;
  assign projection_phase = projection_phase_q;
  assign scoring_phase    = scoring_phase_q;
  assign scoring_active   = scoring_active_q;

  // ==========================================================================
  // Item counters
  // ==========================================================================
  logic [3:0] frame_q;
  logic [1:0] frame_lane;
  logic [1:0] combination_q;
  logic [3:0] block_q;
  logic [3:0] subband_q;
  logic [5:0] hypothesis_q;
  logic [4:0] cov_base_q;
  logic       first_subband;
  logic       last_subband;

  assign frame_lane    = frame_q[3:2];
  assign issue         = (state_q == S_SCORE) & (frame_q[1:0] == 2'd0) &
                         (32'(frame_lane) < LANES);
  assign first_subband = subband_q == 4'd0;
  assign last_subband  = subband_q == last_subband_q;
  assign last_item     = (combination_q == 2'd3) & (block_q == 4'd15) & last_subband &
                         (hypothesis_q == 6'd63);

  // Order combination, block, subband, hypothesis (fastest). cov_base_q
  // follows 3 s for the covariance address.
  always_ff @(posedge clk) begin
    if (!rst_n || state_q != S_SCORE) begin
      frame_q       <= '0;
      combination_q <= '0;
      block_q       <= '0;
      subband_q     <= '0;
      hypothesis_q  <= '0;
      cov_base_q    <= '0;
    end else begin
      frame_q <= frame_q + 4'd1;
      if (issue) begin
        hypothesis_q <= hypothesis_q + 6'd1;
        if (hypothesis_q == 6'd63) begin
          if (last_subband) begin
            subband_q  <= '0;
            cov_base_q <= '0;
            block_q    <= block_q + 4'd1;
            if (block_q == 4'd15) begin
              combination_q <= combination_q + 2'd1;
            end
          end else begin
            subband_q  <= subband_q + 4'd1;
            cov_base_q <= cov_base_q + 5'd3;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Operand addresses of the next item
  // ==========================================================================
  logic [4:0]  item_index_a;
  logic [4:0]  item_index_b;
  logic [5:0]  precoder_a;
  logic [5:0]  precoder_b;
  logic [2:0]  beam_a;
  logic [2:0]  beam_b;
  logic [2:0]  second_beam_a;
  logic [2:0]  second_beam_b;
  logic [7:0]  precoder_a_times3;
  logic [7:0]  precoder_b_times3;
  logic [10:0] cov_address_a;
  logic [10:0] cov_address_b;
  logic [15:0] item_tag_next;

  assign item_index_a = {block_q, hypothesis_q[5]};
  assign item_index_b = hypothesis_q[4:0];
  assign precoder_a   = {combination_q[1], item_index_a};
  assign precoder_b   = {combination_q[0], item_index_b};

  // Layer 2 uses beam (l + 4 m) mod 8 with m = i[1]
  assign beam_a        = item_index_a[4:2];
  assign beam_b        = item_index_b[4:2];
  assign second_beam_a = {item_index_a[4] ^ item_index_a[1], item_index_a[3:2]};
  assign second_beam_b = {item_index_b[4] ^ item_index_b[1], item_index_b[3:2]};

  // Covariance word 0 of precoder p in subband s is at 3 (64 s + p)
  assign precoder_a_times3 = {2'b0, precoder_a} + {1'b0, precoder_a, 1'b0};
  assign precoder_b_times3 = {2'b0, precoder_b} + {1'b0, precoder_b, 1'b0};
  assign cov_address_a     = {cov_base_q, 6'b0} + {3'b0, precoder_a_times3};
  assign cov_address_b     = {cov_base_q, 6'b0} + {3'b0, precoder_b_times3};

  assign item_tag_next = {last_item, combination_q, block_q, first_subband, last_subband,
                          hypothesis_q, 1'b0};

  // ==========================================================================
  // Scoring requests
  // ==========================================================================
  logic             request_second_q;
  logic             request_third_q;
  logic [3:0]       score_bank_ce_q;
  logic [3:0][6:0]  score_bank_address_q;
  logic [1:0]       score_cov_ce_q;
  logic [1:0][10:0] score_cov_address_q;
  logic             second_enable_a_q;
  logic             second_enable_b_q;
  logic [6:0]       second_address_a_q;
  logic [6:0]       second_address_b_q;

  // First request: layer 1 of both points and word 0 of both stores. Second:
  // layer 2 of rank-2 points and word 1 of store A. Third: word 2 of store A.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_second_q <= 1'b0;
      request_third_q  <= 1'b0;
      score_bank_ce_q  <= '0;
      score_cov_ce_q   <= '0;
    end else begin
      request_second_q <= issue;
      request_third_q  <= request_second_q;
      if (issue) begin
        score_bank_ce_q <= 4'b1111;
        score_cov_ce_q  <= 2'b11;
      end else if (request_second_q) begin
        score_bank_ce_q <= {second_enable_b_q, second_enable_b_q, second_enable_a_q, second_enable_a_q};
        score_cov_ce_q  <= 2'b01;
      end else if (request_third_q) begin
        score_bank_ce_q <= 4'b0000;
        score_cov_ce_q  <= 2'b01;
      end else begin
        score_bank_ce_q <= 4'b0000;
        score_cov_ce_q  <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      score_bank_address_q[0] <= {subband_q, beam_a};
      score_bank_address_q[1] <= {subband_q, beam_a};
      score_bank_address_q[2] <= {subband_q, beam_b};
      score_bank_address_q[3] <= {subband_q, beam_b};
      score_cov_address_q[0]  <= cov_address_a;
      score_cov_address_q[1]  <= cov_address_b;
      second_enable_a_q       <= combination_q[1];
      second_enable_b_q       <= combination_q[0];
      second_address_a_q      <= {subband_q, second_beam_a};
      second_address_b_q      <= {subband_q, second_beam_b};
    end else if (request_second_q) begin
      score_bank_address_q[0] <= second_address_a_q;
      score_bank_address_q[1] <= second_address_a_q;
      score_bank_address_q[2] <= second_address_b_q;
      score_bank_address_q[3] <= second_address_b_q;
      score_cov_address_q[0]  <= score_cov_address_q[0] + 11'd1;
    end else if (request_third_q) begin
      score_cov_address_q[0]  <= score_cov_address_q[0] + 11'd1;
    end
  end

  // ==========================================================================
  // Macro port selection
  // ==========================================================================
  // Write data goes straight from projection to the wrappers, because only
  // projection writes.
  always_comb begin
    if (projection_phase_q) begin
      bank_ce      = projection_bank_ce;
      bank_we      = projection_bank_we;
      bank_address = projection_bank_address;
      cov_ce       = projection_cov_ce;
      cov_we       = projection_cov_we;
      cov_address  = projection_cov_address;
    end else begin
      bank_ce      = score_bank_ce_q;
      bank_we      = 4'b0000;
      bank_address = score_bank_address_q;
      cov_ce       = score_cov_ce_q;
      cov_we       = 2'b00;
      cov_address  = score_cov_address_q;
    end
  end

  // ==========================================================================
  // Lane slots
  // ==========================================================================
  // Bits 0 to 2 of a lane's slot mark its three requests at the wrappers, and
  // bits 3 to 5 the matching capture strobes three cycles later.
  logic [LANES-1:0][5:0]  lane_slot_q;
  logic [LANES-1:0]       rank_a_q;
  logic [LANES-1:0]       rank_b_q;
  logic [LANES-1:0][4:0]  index_a_q;
  logic [LANES-1:0][4:0]  index_b_q;
  logic [LANES-1:0][15:0] item_tag_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_slot_q[lane] <= '0;
      end else begin
        lane_slot_q[lane] <= {lane_slot_q[lane][4:0], issue && (32'(frame_lane) == lane)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue && (32'(frame_lane) == lane)) begin
        rank_a_q[lane]   <= combination_q[1];
        rank_b_q[lane]   <= combination_q[0];
        index_a_q[lane]  <= item_index_a;
        index_b_q[lane]  <= item_index_b;
        item_tag_q[lane] <= item_tag_next;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      capture_beam[lane][0] = lane_slot_q[lane][3];
      capture_beam[lane][1] = lane_slot_q[lane][4] & (rank_a_q[lane] | rank_b_q[lane]);
      capture_cov_a[lane]   = lane_slot_q[lane][5:3];
      capture_cov_b[lane]   = lane_slot_q[lane][3];
      item_valid[lane]      = lane_slot_q[lane][5];
    end
  end

  assign rank_a   = rank_a_q;
  assign rank_b   = rank_b_q;
  assign index_a  = index_a_q;
  assign index_b  = index_b_q;
  assign item_tag = item_tag_q;

endmodule
