// ============================================================================
// csi_ingest.sv : channel stream into two channel slots
// ============================================================================
module csi_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Channel stream
  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic         ch_last,

  // Run control and configuration
  input  logic         run,
  input  logic         flush,
  input  logic         restart,
  input  logic [3:0]   config_nsb,
  input  logic [3:0]   config_bsa,
  input  logic [3:0]   config_bsb,

  // Pair handoff
  output logic         pair_ready,
  output logic [3:0]   pair_nsb,
  output logic [3:0]   pair_bsa,
  output logic [3:0]   pair_bsb,
  output logic [15:0]  pair_sequence,
  input  logic         pair_take,
  input  logic         pair_release,

  // Projection read port
  input  logic         channel_read,
  input  logic [6:0]   channel_address,
  output logic [63:0]  channel_data_a,
  output logic [63:0]  channel_data_b,

  // Status
  output logic         stream_error,
  output logic [1:0]   full_slots,
  output logic         busy
);

  localparam logic [1:0] SLOT_EMPTY      = 2'd0;
  localparam logic [1:0] SLOT_FILLING    = 2'd1;
  localparam logic [1:0] SLOT_FULL       = 2'd2;
  localparam logic [1:0] SLOT_PROJECTION = 2'd3;

  logic [1:0][1:0]  slot_state;
  logic [1:0][3:0]  slot_nsb;
  logic [1:0][3:0]  slot_bsa;
  logic [1:0][3:0]  slot_bsb;
  logic [1:0][15:0] slot_sequence;
  logic             fill_slot;
  logic             take_slot;
  logic             projection_slot;

  logic [6:0]       beat_count;
  logic             discarding;
  logic             pending;
  logic             pending_write;
  logic             pending_point;
  logic [6:0]       pending_address;
  logic [63:0]      word1_data;
  logic [15:0]      sequence_count;

  logic             slot_open;
  logic             accept;
  logic             store_beat;
  logic             first_beat;
  logic             final_beat;
  logic             pair_error;
  logic             pair_complete;
  logic             word1_write;
  logic [15:0]      sequence_base;
  logic [6:0]       beat_address;
  logic             beat_point;

  logic             store_ce_a;
  logic             store_ce_b;
  logic             store_we;
  logic [7:0]       store_address;
  logic [63:0]      store_wdata;

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================
  assign slot_open  = ~slot_state[fill_slot][1];
  assign ch_ready   = rst_n & run & ~channel_read & ~pending & slot_open;
  assign accept     = ch_valid & ch_ready;
  assign store_beat = accept & ~discarding;

  // Beat 8 NSB - 1 closes the pair. Beat 0 never does, so the stale NSB of
  // the slot before its first beat is harmless.
  assign first_beat    = beat_count == 7'd0;
  assign final_beat    = (beat_count[2:0] == 3'd7) & (beat_count[6:3] == slot_nsb[fill_slot] - 4'd1);
  assign pair_error    = store_beat & (ch_last ^ final_beat);
  assign pair_complete = store_beat & ch_last & final_beat;

  assign beat_point   = beat_count[2];
  assign beat_address = {fill_slot, beat_count[6:3], beat_count[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_count <= '0;
      discarding <= 1'b0;
    end else if (accept) begin
      discarding <= ~ch_last & (discarding | final_beat);
      if (!discarding) begin
        if (ch_last || final_beat) begin
          beat_count <= '0;
        end else begin
          beat_count <= beat_count + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= pair_error;
    end
  end

  // ==========================================================================
  // Second word of a beat
  // ==========================================================================
  assign word1_write = pending & pending_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_write <= 1'b0;
    end else if (accept) begin
      pending       <= 1'b1;
      pending_write <= ~discarding;
    end else if (!pending_write || !channel_read) begin
      pending       <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_point   <= beat_point;
      pending_address <= beat_address;
      word1_data      <= ch_data[127:64];
    end
  end

  // ==========================================================================
  // Slot states
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n || flush) begin
        slot_state[i] <= SLOT_EMPTY;
      end else if (pair_release && projection_slot == 1'(i)) begin
        slot_state[i] <= SLOT_EMPTY;
      end else if (pair_take && take_slot == 1'(i)) begin
        slot_state[i] <= SLOT_PROJECTION;
      end else if (store_beat && fill_slot == 1'(i)) begin
        if (pair_error) begin
          slot_state[i] <= SLOT_EMPTY;
        end else if (pair_complete) begin
          slot_state[i] <= SLOT_FULL;
        end else begin
          slot_state[i] <= SLOT_FILLING;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_slot <= 1'b0;
      take_slot <= 1'b0;
    end else begin
      if (pair_complete) begin
        fill_slot <= ~fill_slot;
      end
      if (pair_take) begin
        take_slot <= ~take_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      projection_slot <= 1'b0;
    end else if (pair_take) begin
      projection_slot <= take_slot;
    end
  end

  // ==========================================================================
  // Pair configuration and sequence number
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (store_beat && first_beat) begin
      slot_nsb[fill_slot] <= config_nsb;
      slot_bsa[fill_slot] <= config_bsa;
      slot_bsb[fill_slot] <= config_bsb;
    end
  end

  assign sequence_base = restart ? 16'd0 : sequence_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else if (pair_complete) begin
      sequence_count <= sequence_base + 16'd1;
    end else begin
      sequence_count <= sequence_base;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_complete) begin
      slot_sequence[fill_slot] <= sequence_base;
    end
  end

  // ==========================================================================
  // Handoff and status
  // ==========================================================================
  // A completed pair is offered only once its last word has been written, so
  // the first projection read cannot overtake it.
  assign pair_ready    = (slot_state[take_slot] == SLOT_FULL) & ~pending;
  assign pair_nsb      = slot_nsb[take_slot];
  assign pair_bsa      = slot_bsa[take_slot];
  assign pair_bsb      = slot_bsb[take_slot];
  assign pair_sequence = slot_sequence[take_slot];

  assign full_slots[0] = slot_state[0] == SLOT_FULL;
  assign full_slots[1] = slot_state[1] == SLOT_FULL;
  assign busy          = (slot_state[0] != SLOT_EMPTY) | (slot_state[1] != SLOT_EMPTY);

  // ==========================================================================
  // Channel stores
  // ==========================================================================
  // Projection reads both stores and takes every cycle it asks for. Accepted
  // beats write their first word at once, and the second waits while
  // projection reads.
  assign store_ce_a = channel_read | (store_beat & ~beat_point) | (word1_write & ~pending_point);
  assign store_ce_b = channel_read | (store_beat & beat_point) | (word1_write & pending_point);
  assign store_we   = ~channel_read;

  always_comb begin
    if (channel_read) begin
      store_address = {projection_slot, channel_address};
    end else if (pending) begin
      store_address = {pending_address, 1'b1};
    end else begin
      store_address = {beat_address, 1'b0};
    end
  end

  assign store_wdata = pending ? word1_data : ch_data[63:0];

  csi_sram_256x64 u_store_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .ce          (store_ce_a),
    .we          (store_we),
    .addr        (store_address),
    .wdata       (store_wdata),
    .rdata       (channel_data_a)
  );

  csi_sram_256x64 u_store_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .ce          (store_ce_b),
    .we          (store_we),
    .addr        (store_address),
    .wdata       (store_wdata),
    .rdata       (channel_data_b)
  );

endmodule
