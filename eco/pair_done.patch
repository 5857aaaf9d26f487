diff -ruN a/rtl/csi_regs.sv b/rtl/csi_regs.sv
--- a/rtl/csi_regs.sv
+++ b/rtl/csi_regs.sv
@@ -51,7 +51,8 @@
   localparam logic [9:0]  WORD_IRQ_ENABLE  = 10'd5;
   localparam logic [9:0]  WORD_PAIR_COUNT  = 10'd6;
   localparam logic [9:0]  WORD_ERROR_COUNT = 10'd7;
-  localparam logic [31:0] ID_VALUE         = 32'h7C51_0000 + 32'(LANES);
+  localparam logic [3:0]  METAL_REVISION   = 4'd1;
+  localparam logic [31:0] ID_VALUE         = {20'h7C51_0, METAL_REVISION, 8'(LANES)};
 
   logic        aw_full;
   logic [9:0]  aw_word;
@@ -197,13 +198,14 @@
   // Core events
   // ==========================================================================
   // Each toggle is sampled every cycle, also in reset, so a domain leaving
-  // reset compares against the level it left and sees no event.
+  // reset compares against the level it left and sees no event. The pair
+  // toggle is cleared only by this side's reset, so it needs no mask.
   always_ff @(posedge clk) begin
     pair_done_seen    <= pair_done_toggle;
     stream_error_seen <= stream_error_toggle;
   end
 
-  assign pair_done_event    = (pair_done_toggle ^ pair_done_seen) & ~core_reset_active;
+  assign pair_done_event    = pair_done_toggle ^ pair_done_seen;
   assign stream_error_event = (stream_error_toggle ^ stream_error_seen) & ~core_reset_active;
 
   // Event wins over a clear of its bit in the same cycle
diff -ruN a/rtl/csi_select.sv b/rtl/csi_select.sv
--- a/rtl/csi_select.sv
+++ b/rtl/csi_select.sv
@@ -251,7 +251,7 @@
   assign rpt_data  = {report_entry_q[0][52:37], 11'b0, report_entry_q[0][36:0]};
 
   assign report_buffer_empty = report_count_q == 3'd0;
-  assign report_pair_done    = report_push & (push_combination_q == 2'd3);
+  assign report_pair_done    = report_pop & (report_entry_q[0][32:31] == 2'd3);
   assign pair_scored         = pair_end_q;
 
   // ==========================================================================
diff -ruN a/rtl/csi_sequencer.sv b/rtl/csi_sequencer.sv
--- a/rtl/csi_sequencer.sv
+++ b/rtl/csi_sequencer.sv
@@ -153,16 +153,25 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pair_done_toggle_q    <= 1'b0;
       stream_error_toggle_q <= 1'b0;
       busy_q                <= 1'b0;
     end else begin
-      pair_done_toggle_q    <= pair_done_toggle_q ^ report_pair_done;
       stream_error_toggle_q <= stream_error_toggle_q ^ stream_error;
       busy_q                <= ingest_busy | (state_q != S_IDLE);
     end
   end
 
+  // The pair toggle belongs to the register side's count. It is cleared by
+  // the register reset and kept through a core reset, so that a fourth
+  // report accepted just before a core reset is still counted.
+  always_ff @(posedge clk) begin
+    if (reg_reset_active) begin
+      pair_done_toggle_q <= 1'b0;
+    end else begin
+      pair_done_toggle_q <= pair_done_toggle_q ^ report_pair_done;
+    end
+  end
+
   assign pair_done_toggle    = pair_done_toggle_q;
   assign stream_error_toggle = stream_error_toggle_q;
   assign busy                = busy_q;
