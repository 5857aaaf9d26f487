// ============================================================================
// csi_select.sv : accumulator loop, best hypothesis and report port
// ============================================================================
module csi_select #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   report_rst_n,
  input  logic                   test_enable,

  // Lane scores
  input  logic [LANES-1:0]       score_valid,
  input  logic [LANES-1:0][17:0] score,
  input  logic [LANES-1:0][15:0] score_tag,

  // Sequencer
  input  logic                   scoring_active,
  input  logic                   flush,
  input  logic [3:0]             current_nsb,
  input  logic [15:0]            current_sequence,
  output logic                   report_buffer_empty,
  output logic                   report_pair_done,
  output logic                   pair_scored,

  // Accumulator store
  output logic                   acc_ce,
  output logic                   acc_we,
  output logic [5:0]             acc_address,
  output logic [20:0]            acc_wdata,
  input  logic [20:0]            acc_rdata,

  // Report port
  output logic                   rpt_valid,
  input  logic                   rpt_ready,
  output logic [63:0]            rpt_data
);

  // ==========================================================================
  // Score arrival
  // ==========================================================================
  logic        merged_valid;
  logic [17:0] merged_score;
  logic [15:0] merged_tag;
  logic        arrival_valid_q;
  logic [17:0] arrival_score_q;
  logic [15:1] arrival_tag_q;
  logic        unused_spare_bit;

  // Lanes are served 4 cycles apart, so at most one score is valid at a time
  always_comb begin
    merged_score = '0;
    merged_tag   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (score_valid[lane]) begin
        merged_score = merged_score | score[lane];
        merged_tag   = merged_tag | score_tag[lane];
      end
    end
  end

  assign merged_valid     = |score_valid;
  assign unused_spare_bit = merged_tag[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= 1'b0;
    end else begin
      arrival_valid_q <= merged_valid;
    end
  end

  // Arrival clock
  logic arrival_clk;

  csi_clock_gate u_arrival_clock_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .test_enable (test_enable),
    .gated_clk   (arrival_clk)
  );

  // The item stays here until the next score, at least 4 cycles later, so the
  // loop below reads its fields from this register in every stage.
  always_ff @(posedge arrival_clk) begin
    if (merged_valid) begin
      arrival_score_q <= merged_score;
      arrival_tag_q   <= merged_tag[15:1];
    end
  end

  // ==========================================================================
  // Accumulator loop
  // ==========================================================================
  logic        item_last_of_pair;
  logic [1:0]  item_combination;
  logic [3:0]  item_block;
  logic        item_first_subband;
  logic        item_last_subband;
  logic [5:0]  item_hypothesis;
  logic        first_write;
  logic        update_read;
  logic [2:0]  loop_valid_q;
  logic        loop_update;
  logic        loop_compare;
  logic [21:0] loop_sum;
  logic [20:0] loop_saturated;
  logic [20:0] loop_result;

  assign item_last_of_pair  = arrival_tag_q[15];
  assign item_combination   = arrival_tag_q[14:13];
  assign item_block         = arrival_tag_q[12:9];
  assign item_first_subband = arrival_tag_q[8];
  assign item_last_subband  = arrival_tag_q[7];
  assign item_hypothesis    = arrival_tag_q[6:1];

  // The first subband writes its score and every later one reads. With one
  // subband there is no access, and the score goes straight to the compare.
  assign first_write = arrival_valid_q & item_first_subband & ~item_last_subband;
  assign update_read = arrival_valid_q & ~item_first_subband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid_q <= '0;
    end else begin
      loop_valid_q <= {loop_valid_q[1:0], arrival_valid_q & (~item_first_subband | item_last_subband)};
    end
  end

  // Read data is valid 3 cycles after the request, and the sum is written
  // back in that cycle, so the port is free again before the next score,
  // which comes at least 4 cycles after this one.
  assign loop_update    = loop_valid_q[2] & ~item_last_subband;
  assign loop_compare   = loop_valid_q[2] & item_last_subband;
  assign loop_sum       = {1'b0, acc_rdata} + {4'b0, arrival_score_q};
  assign loop_saturated = loop_sum[21] ? {21{1'b1}} : loop_sum[20:0];
  assign loop_result    = item_first_subband ? {3'b0, arrival_score_q} : loop_saturated;

  assign acc_ce      = first_write | update_read | loop_update;
  assign acc_we      = first_write | loop_update;
  assign acc_address = item_hypothesis;
  assign acc_wdata   = loop_update ? loop_saturated : {3'b0, arrival_score_q};

  // ==========================================================================
  // Best hypothesis per rank combination
  // ==========================================================================
  logic        compare_valid_q;
  logic [20:0] compare_score_q;
  logic [9:0]  compare_hypothesis_q;
  logic [1:0]  compare_combination_q;
  logic        compare_first_q;
  logic        compare_end_q;
  logic        compare_last_of_pair_q;
  logic [20:0] best_score_q;
  logic [9:0]  best_hypothesis_q;
  logic        push_q;
  logic        pair_end_q;
  logic [1:0]  push_combination_q;
  logic        compare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= loop_compare;
    end
  end

  // Compare clock
  csi_clock_gate u_compare_clock_gate (
    .clk         (clk),
    .enable      (loop_compare | compare_valid_q),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (loop_compare) begin
      compare_score_q        <= loop_result;
      compare_hypothesis_q   <= {item_block, item_hypothesis};
      compare_combination_q  <= item_combination;
      compare_first_q        <= (item_block == 4'd0) & (item_hypothesis == 6'd0);
      compare_end_q          <= (item_block == 4'd15) & (item_hypothesis == 6'd63);
      compare_last_of_pair_q <= item_last_of_pair;
    end
  end

  // Hypotheses arrive in increasing order, so a strictly greater score keeps
  // the lowest hypothesis number among equals.
  always_ff @(posedge compare_clk) begin
    if (compare_valid_q && (compare_first_q || compare_score_q > best_score_q)) begin
      best_score_q      <= compare_score_q;
      best_hypothesis_q <= compare_hypothesis_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q     <= 1'b0;
      pair_end_q <= 1'b0;
    end else begin
      push_q     <= compare_valid_q & compare_end_q;
      pair_end_q <= compare_valid_q & compare_last_of_pair_q;
    end
  end

  always_ff @(posedge compare_clk) begin
    if (compare_valid_q) begin
      push_combination_q <= compare_combination_q;
    end
  end

  // ==========================================================================
  // Report buffer
  // ==========================================================================
  // Entry 0 drives the port. A flush keeps it if it is already presented and
  // drops the rest.
  logic [3:0][52:0] report_entry_q;
  logic [2:0]       report_count_q;
  logic [2:0]       report_count_next;
  logic             rpt_valid_q;
  logic             report_push;
  logic             report_pop;
  logic [3:0]       report_load;
  logic [52:0]      report_new;
  logic             report_clk;

  assign report_push = push_q & scoring_active & ~flush;
  assign report_pop  = rpt_valid & rpt_ready;
  assign report_new  = {current_sequence, current_nsb, push_combination_q, best_hypothesis_q, best_score_q};

  // The entry that takes a new report is chosen by the port's ready signal,
  // which arrives late, so it only selects between two decoded counts.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      if (report_pop) begin
        report_load[entry] = report_push & (report_count_q == 3'(entry + 1));
      end else begin
        report_load[entry] = report_push & (report_count_q == 3'(entry));
      end
    end
  end

  always_comb begin
    if (flush) begin
      report_count_next = {2'b0, rpt_valid_q & ~report_pop};
    end else begin
      report_count_next = report_count_q - {2'b0, report_pop} + {2'b0, report_push};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_count_q <= '0;
      rpt_valid_q    <= 1'b0;
    end else begin
      report_count_q <= report_count_next;
      rpt_valid_q    <= report_count_next != 3'd0;
    end
  end

  // A pop needs a presented report, so the entry clock opens on rpt_valid_q
  // in its place, which keeps the late rpt_ready off the gate's enable.
  csi_clock_gate u_report_clock_gate (
    .clk         (clk),
    .enable      (report_push | rpt_valid_q),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (report_load[entry]) begin
        report_entry_q[entry] <= report_new;
      end else if (report_pop && entry < 3) begin
        report_entry_q[entry] <= report_entry_q[(entry + 1) % 4];
      end
    end
  end

  // A report is withdrawn from the edge at which the core reset asserts, and
  // the pop sees the same gate, so no report is taken that the port did not
  // show.
  assign rpt_valid = rpt_valid_q & report_rst_n;
  assign rpt_data  = {report_entry_q[0][52:37], 11'b0, report_entry_q[0][36:0]};

  assign report_buffer_empty = report_count_q == 3'd0;
  assign report_pair_done    = report_pop & (report_entry_q[0][32:31] == 2'd3);
  assign pair_scored         = pair_end_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  lanes_never_collide: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(score_valid)
  );

  scores_four_cycles_apart: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    arrival_valid_q |-> !$past(arrival_valid_q, 1) && !$past(arrival_valid_q, 2) &&
                        !$past(arrival_valid_q, 3)
  );

  // A read for an update is written back 3 cycles after its request, which
  // the wrapper completes 2 cycles later: read, add and write back in 5.
  accumulate_within_five_cycles: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(update_read && !item_last_subband, 3) |->
      (acc_ce && acc_we && loop_update && acc_address == $past(acc_address, 3))
  );

  report_buffer_never_overflows: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(report_push && !report_pop && report_count_q == 3'd4)
  );

endmodule
