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
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -47,9 +47,16 @@
   until accepted, and the bench's own sources follow the same rule.
 * No AW or W is accepted while a B response is pending, and no AR while an R
   response is pending. B and R come only for accepted requests and are OKAY.
-* ``ch_ready`` and ``rpt_valid`` are low from the fourth core edge of a core
-  reset up to the second edge after its release, and the AXI4-Lite ready and
-  valid outputs and ``irq`` likewise for a register reset.
+* ``ch_ready`` is low from the fourth core edge of a core reset up to the
+  second edge after its release, and the AXI4-Lite ready and valid outputs
+  and ``irq`` likewise for a register reset.
+* ``rpt_valid`` is low from the second edge after E up to the second edge
+  after the release of ``core_rst_n``, where E is the second core edge that
+  samples ``core_rst_n`` low, the edge at which the synchronized core reset
+  asserts. The report buffer takes the reset at E + 1, so a report handshake
+  up to and including E + 1 is a handshake like any other.
+* Every ID read returns 0x7C51_0100 + LANES in all 32 bits, with the metal
+  revision 1 in bits [11:8]. LANES is 3.
 * ``irq`` stays low while IRQ_ENABLE is 0.
 * A watchdog ends the run at a limit set from its number of subbands.
 
@@ -64,33 +71,57 @@
 3 Runs
 ======
 
-Each run is selected by ``+test=NAME`` and ``+seed=N``. The runs, their
-length on the RTL and what they add are given in the following table.
-
-=========  ===========  ==========================================================
-Run        Core cycles  Contents
-=========  ===========  ==========================================================
-kat        22,700       Known-answer case, no back-pressure
-random     44,900       Random channel bubbles, report and B/R back-pressure
-collinear  44,900       Nearly collinear beams at high SNR
-ties       24,300       Tied hypotheses, bubbles and long channel stalls
-tensb      221,700      Ten subbands
-mixed      89,100       A random CONFIG and the next pair's CONFIG written while
-                        the previous pair streams
-workload   133,400      Three pairs back to back, no back-pressure, prints
-                        ``FIGURE subband_cycles`` from the last two completions
-stalls     56,800       Reports held over 20,000 cycles until both channel slots
-                        are full, then random back-pressure, then ABORT
-registers  76,600       Reset values, access types, strobes, NSB clamping,
-                        unmapped and aliased offsets, AXI orders and
-                        back-pressure, every row of requests that meet, irq
-resets     28,800       Each reset alone in mid-traffic, both together, accesses
-                        in the first cycle after release, resets in each cycle
-                        around a START
-errors     32,300       ABORT in mid-pair, early and missing ``ch_last``
-extremes   133,400      Beam shifts 0 and 10 and a cancelling Schur complement,
-                        with bubbles and report and R back-pressure
-=========  ===========  ==========================================================
+Each case is selected by ``+test=NAME`` and ``+seed=N``. Names joined by
+``+`` (``+test=stalls+report_hold``) run one after another in one
+simulation, each with its own random stream and watchdog, and the run
+passes when every case passes. The sign-off command takes at most twelve
+runs, so the four cases of release 1.2 follow the existing case of the same
+subject in the runs ``stalls+report_hold``, ``registers+id``,
+``resets+report_reset`` and ``errors+report_abort``. Each of them also runs
+alone. The cases, their length on the RTL and what they add are given in the
+following table.
+
+============  ===========  ==========================================================
+Case          Core cycles  Contents
+============  ===========  ==========================================================
+kat           22,700       Known-answer case, no back-pressure
+random        44,900       Random channel bubbles, report and B/R back-pressure
+collinear     44,900       Nearly collinear beams at high SNR
+ties          24,300       Tied hypotheses, bubbles and long channel stalls
+tensb         221,700      Ten subbands
+mixed         89,100       A random CONFIG and the next pair's CONFIG written while
+                           the previous pair streams
+workload      133,400      Three pairs back to back, no back-pressure, prints
+                           ``FIGURE subband_cycles`` from the last two completions
+stalls        56,600       Reports held over 20,000 cycles until both channel slots
+                           are full, with PAIR_DONE and PAIR_COUNT unchanged while
+                           they wait, then random back-pressure, then ABORT
+registers     76,600       Reset values, access types, strobes, NSB clamping,
+                           unmapped and aliased offsets, AXI orders and
+                           back-pressure, every row of requests that meet, irq,
+                           the PAIR_DONE cycle from the fourth report's acceptance
+resets        28,800       Each reset alone in mid-traffic, both together, accesses
+                           in the first cycle after release, resets in each cycle
+                           around a START
+errors        32,300       ABORT in mid-pair, early and missing ``ch_last``
+extremes      133,400      Beam shifts 0 and 10 and a cancelling Schur complement,
+                           with bubbles and report and R back-pressure
+report_hold   45,200       The fourth report held by ``rpt_ready`` for 40 and 41
+                           cycles while IRQ_STATUS and PAIR_COUNT are read and
+                           ``irq`` is watched, then PAIR_DONE at the first register
+                           edge after the acceptance, once in each register clock
+                           phase
+report_abort  51,400       ABORT while the fourth report is presented with a pair
+                           behind it, which counts once the report is accepted, and
+                           ABORT while the fourth report waits behind the first,
+                           which drops it and counts nothing
+report_reset  625,000      A core reset with E from 6 edges before to 4 after the
+                           fourth report's acceptance, which comes when the report
+                           is presented or one cycle later, and from 1 before to 1
+                           after a hold of 12 or 13 cycles, each in both register
+                           clock phases, PAIR_COUNT and PAIR_DONE after each reset
+id            400          The ID register in all 32 bits
+============  ===========  ==========================================================
 
 The rows of requests that meet on one cycle are aimed from measured
 latencies. The register run measures the register port's acceptance latency
@@ -101,7 +132,9 @@
 first, and one of them must meet it. In that pair and a third one
 ``rpt_ready`` rises only on the edges that take a report, with one, two and
 three reports waiting, so that a report leaves the buffer in the cycle in
-which another enters it.
+which another enters it. In each of the three pairs PAIR_DONE must change at
+the first register clock edge after the fourth report is accepted, which in
+the third pair is two cycles after the report could first be taken.
 
 4 Four-State Check
 ==================
diff -ruN a/tb/csi_tb_axi.sv b/tb/csi_tb_axi.sv
--- a/tb/csi_tb_axi.sv
+++ b/tb/csi_tb_axi.sv
@@ -360,9 +360,9 @@
     case (addr[11:2])
       10'(ADDR_ID >> 2): begin
         item.is_id = (lanes == 0);
-        item.value = 32'h7C51_0000 + 32'(lanes);
+        item.value = ID_BASE + 32'(lanes);
         if (lanes == 0)
-          item.mask = 32'hFFFF_0000;
+          item.mask = 32'hFFFF_FF00;
       end
       10'(ADDR_CTRL >> 2):
         item.value = 0;
@@ -553,9 +553,9 @@
             bench_fail($sformatf("read of 0x%03h returned %h, expected %h (mask %h)",
                                  expected.addr, rdata, expected.value, expected.mask));
           if (expected.is_id) begin
-            if (rdata[15:0] < 2 || rdata[15:0] > 4)
+            if (rdata[7:0] < 2 || rdata[7:0] > 4)
               bench_fail($sformatf("ID %h gives a lane count outside 2 to 4", rdata));
-            lanes = int'(rdata[15:0]);
+            lanes = int'(rdata[7:0]);
           end
         end
       end
diff -ruN a/tb/csi_tb_pkg.sv b/tb/csi_tb_pkg.sv
--- a/tb/csi_tb_pkg.sv
+++ b/tb/csi_tb_pkg.sv
@@ -15,6 +15,11 @@
   localparam logic [11:0] ADDR_PAIR_COUNT  = 12'h018;
   localparam logic [11:0] ADDR_ERROR_COUNT = 12'h01C;
 
+  // ID: 0x7C51 in [31:16], metal revision in [11:8], LANES in [7:0]
+  localparam int          LANES    = 3;
+  localparam logic [31:0] ID_BASE  = 32'h7C51_0100;
+  localparam logic [31:0] ID_VALUE = ID_BASE + 32'(LANES);
+
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_ABORT = 32'h2;
   localparam logic [31:0] CTRL_CLEAR = 32'h4;
diff -ruN a/tb/csi_tb_report.sv b/tb/csi_tb_report.sv
--- a/tb/csi_tb_report.sv
+++ b/tb/csi_tb_report.sv
@@ -65,22 +65,30 @@
   // ==========================================================================
   // Monitor
   // ==========================================================================
-  logic        prev_rst_n = 0;
+  logic        prev_live  = 0;
   logic        prev_valid = 0;
   logic        prev_ready = 0;
   logic [63:0] prev_data  = 0;
   int          low_run    = 0;
   int          release_run = 0;
   bit          reset_seen = 0;
+  bit          live       = 0;
+  int          reset_edges = 0;
   longint      head_time  = -1;
 
+  // The synchronized reset asserts at the second edge that samples the
+  // port low (edge E), and the report buffer takes it at E + 1. A handshake
+  // up to E + 1 still counts, and rpt_valid must be low from the next edge
+  // until the second edge after the release.
   always @(posedge sample) begin
     if (!port_rst_n) begin
       low_run++;
       release_run = 0;
-      reset_seen = 1;
-      head_time = -1;
+      if (low_run >= 3)
+        reset_seen = 1;
+      reset_edges = low_run - 2;
     end else begin
+      reset_edges++;
       if (low_run > 0)
         release_run = (low_run >= 4) ? 1 : 0;
       else if (release_run > 0 && release_run < 1000)
@@ -89,11 +97,14 @@
     end
     if ((!port_rst_n && low_run >= 4) || (release_run >= 1 && release_run <= 2)) begin
       if (rpt_valid !== 1'b0)
-        bench_fail("rpt_valid high during core reset");
+        bench_fail($sformatf("rpt_valid high at edge %0d, %0d edges after the synchronized core reset asserted", now, reset_edges));
     end
 
-    if (port_rst_n && reset_seen) begin
-      if (prev_rst_n) begin
+    live = reset_seen && (port_rst_n || low_run <= 3);
+    if (!live)
+      head_time = -1;
+    if (live) begin
+      if (prev_live) begin
         if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1)
           bench_fail("rpt_valid unknown");
         if (prev_valid && !prev_ready && (!rpt_valid || rpt_data !== prev_data))
@@ -118,7 +129,7 @@
         last_data = rpt_data;
       end
     end
-    prev_rst_n = port_rst_n;
+    prev_live  = live;
     prev_valid = rpt_valid;
     prev_ready = rpt_ready;
     prev_data  = rpt_data;
diff -ruN a/tb/tomcod_csi_tb.sv b/tb/tomcod_csi_tb.sv
--- a/tb/tomcod_csi_tb.sv
+++ b/tb/tomcod_csi_tb.sv
@@ -165,6 +165,8 @@
   int          seed             = 1;
   logic [63:0] rng              = 64'd3;
   longint      watchdog_cycles  = 400000;
+  longint      case_start       = 0;
+  int          case_report_base = 0;
   longint      lam_write        = 2;
   longint      lam_read         = 2;
   longint      act_delay        = 0;
@@ -179,8 +181,8 @@
   endfunction
 
   always @(posedge core_sample)
-    if (longint'(core_cycle) > watchdog_cycles)
-      bench_fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_cycles));
+    if (longint'(core_cycle) - case_start > watchdog_cycles)
+      bench_fail($sformatf("watchdog: case %s passed %0d core cycles", test_name, watchdog_cycles));
 
   // ==========================================================================
   // Case data
@@ -664,14 +666,39 @@
   // ==========================================================================
   // Run end
   // ==========================================================================
-  task automatic finish_run();
+  task automatic finish_case();
     wait_core(400);
     if (u_rpt.expected.size() != 0)
       bench_fail($sformatf("%0d expected reports never arrived", u_rpt.expected.size()));
-    $display("run %s: %0d core cycles, %0d reports", test_name, core_cycle, u_rpt.accepted);
-    if (!failed)
-      $display("BENCH PASS");
-    $finish;
+    if (ch_valid !== 1'b0)
+      bench_fail($sformatf("channel stream still active at the end of case %s", test_name));
+    $display("case %s: %0d core cycles, %0d reports", test_name, longint'(core_cycle) - case_start,
+             u_rpt.accepted - case_report_base);
+  endtask
+
+  // Settings that a case may have changed, back to their initial values
+  task automatic case_defaults();
+    u_axi.idle_wait();
+    ch_bubble_pct      = 0;
+    ch_stall_permille  = 0;
+    ch_stall_min       = 100;
+    ch_stall_max       = 1500;
+    ch_flush           = 0;
+    ch_stop            = 0;
+    plan_cancel        = 0;
+    plan_mixed         = 0;
+    report_timing      = 0;
+    u_rpt.hold         = 0;
+    u_rpt.ready_pct    = 100;
+    u_axi.gap_max      = 0;
+    u_axi.order        = ORDER_RANDOM;
+    u_axi.bready_pct   = 100;
+    u_axi.rready_pct   = 100;
+    u_axi.bready_hold  = 0;
+    u_axi.rready_hold  = 0;
+    watchdog_cycles    = 400000;
+    case_start         = longint'(core_cycle);
+    case_report_base   = u_rpt.accepted;
   endtask
 
   task automatic final_counts(input int pairs, input int errors, input string what);
@@ -795,7 +822,6 @@
   task automatic test_stalls();
     longint      first_valid;
     logic [31:0] data;
-    int          polls;
     longint      waited;
     load_case("random");
     plan.delete();
@@ -814,7 +840,8 @@
       run_plan();
     join_none
 
-    // hold the reports for 6,000 cycles and until the first pair is done
+    // hold the reports for 6,000 cycles and until the first pair's fourth
+    // report is in the buffer, which gives no PAIR_DONE while it waits
     waited = 0;
     while (u_rpt.first_valid_time < 0) begin
       @(posedge core_drive);
@@ -822,16 +849,13 @@
         bench_fail("no report presented");
     end
     first_valid = u_rpt.first_valid_time;
-    while (longint'(core_cycle) < first_valid + 6000)
+    if (!last_beat_time.exists(0))
+      bench_fail("report presented before the first pair's last beat");
+    while (longint'(core_cycle) < first_valid + 6000
+           || longint'(core_cycle) < last_beat_time[0] + 3 + report_offset(pair_nsb(plan[0]), 3) + 100)
       @(posedge core_drive);
-    polls = 0;
-    do begin
-      reg_read(ADDR_IRQ_STATUS, data);
-      if (!data[0])
-        wait_core(500);
-      if (++polls > 200)
-        bench_fail("PAIR_DONE never set while reports waited");
-    end while (!data[0]);
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1, "PAIR_DONE while the first pair's reports wait");
+    expect_reg(ADDR_PAIR_COUNT, 32'h0, 32'hFFFF, "PAIR_COUNT while the first pair's reports wait");
 
     // longer than one rank combination takes, so a scoring that did not wait
     // for the empty buffer would push a report into it
@@ -850,6 +874,8 @@
     $display("reports held for %0d cycles", longint'(core_cycle) - first_valid);
     if (u_rpt.accepted != 0)
       bench_fail("report accepted while rpt_ready was low");
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1, "PAIR_DONE while four reports wait");
+    expect_reg(ADDR_PAIR_COUNT, 32'h0, 32'hFFFF, "PAIR_COUNT while four reports wait");
     u_rpt.hold      = 0;
     u_rpt.ready_pct = 35;
     u_rpt.wait_accepted(8, 40000 * (pair_nsb(plan[1]) + 1), "reports after the stall");
@@ -906,6 +932,31 @@
       bench_fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
   endtask
 
+  // With STREAM_ERROR set and IRQ_ENABLE 0, times irq from an aimed write
+  // of IRQ_ENABLE bit 1.
+  task automatic measure_irq_delay();
+    longint target;
+    int     ticket;
+    u_axi.idle_wait();
+    align_reg_edge();
+    target = longint'(core_cycle) + 3 + lam_write + act_delay;
+    irq_rise_time = -1;
+    u_axi.write_nb(ADDR_IRQ_ENABLE, 32'h2, 4'hF, target - act_delay - lam_write, ORDER_TOGETHER, 0, ticket);
+    u_axi.wait_write(ticket);
+    wait_core(20);
+    if (u_axi.wr_edge[ticket] + act_delay != target || irq_rise_time < 0)
+      bench_fail("irq did not rise after IRQ_ENABLE was written");
+    irq_delay = irq_rise_time - target - 2;
+    $display("irq follows IRQ_STATUS and IRQ_ENABLE after %0d core cycles", irq_delay);
+    if (irq_delay != 0 && irq_delay != 2)
+      bench_fail($sformatf("irq delay %0d", irq_delay));
+  endtask
+
+  // First register clock edge after core edge at (register edges are even)
+  function automatic longint next_reg_edge(input longint at);
+    return at + 2 - (at % 2);
+  endfunction
+
   task automatic test_registers();
     logic [31:0] data;
     logic [31:0] value;
@@ -939,7 +990,7 @@
     power_on_reset();
 
     // reset values
-    expect_reg(ADDR_ID, 32'h7C51_0000, 32'hFFFF_0000, "ID");
+    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     expect_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
     expect_reg(ADDR_CONFIG, 32'h1, 32'hFF0F, "CONFIG reset");
     expect_status(4'b0000, "STATUS reset");
@@ -966,7 +1017,7 @@
       reg_write(unmapped[i], 32'h0000_3305 ^ 32'(i));
     reg_write(ADDR_CTRL + 12'h800, CTRL_START);
     reg_write(ADDR_IRQ_ENABLE + 12'h800, 32'h3);
-    expect_reg(ADDR_ID, 32'h7C51_0000, 32'hFFFF_0000, "ID after write");
+    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
     expect_status(4'b0000, "STATUS after writes");
     expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after writes");
     expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after an aliased write");
@@ -1112,19 +1163,7 @@
     wait_core(60);
     expect_reg(ADDR_IRQ_STATUS, 32'h2, 32'h3, "STREAM_ERROR alone");
     check_irq(1'b0, "STREAM_ERROR with IRQ_ENABLE 0");
-    u_axi.idle_wait();
-    align_reg_edge();
-    target = longint'(core_cycle) + 3 + lam_write + act_delay;
-    irq_rise_time = -1;
-    u_axi.write_nb(ADDR_IRQ_ENABLE, 32'h2, 4'hF, target - act_delay - lam_write, ORDER_TOGETHER, 0, first_ticket);
-    u_axi.wait_write(first_ticket);
-    wait_core(20);
-    if (u_axi.wr_edge[first_ticket] + act_delay != target || irq_rise_time < 0)
-      bench_fail("irq did not rise after IRQ_ENABLE was written");
-    irq_delay = irq_rise_time - target - 2;
-    $display("irq follows IRQ_STATUS and IRQ_ENABLE after %0d core cycles", irq_delay);
-    if (irq_delay != 0 && irq_delay != 2)
-      bench_fail($sformatf("irq delay %0d", irq_delay));
+    measure_irq_delay();
     for (int e = 0; e < 4; e++) begin
       reg_write(ADDR_IRQ_ENABLE, 32'(e));
       check_irq(e[1], "irq with STREAM_ERROR alone");
@@ -1159,6 +1198,9 @@
       bench_fail("irq did not rise on PAIR_DONE");
     event1 = irq_rise_time - 2 - irq_delay;
     $display("PAIR_DONE %0d core cycles after the first beat", event1 - start1);
+    if (event1 != next_reg_edge(u_rpt.accept_time[4]))
+      bench_fail($sformatf("PAIR_DONE at %0d, expected at the first register edge after the fourth report's acceptance at %0d",
+                           event1, u_rpt.accept_time[4]));
     final_counts(1, 0, "first register pair");
     expect_reg(ADDR_IRQ_STATUS, 32'h1, 32'h3, "PAIR_DONE after the first pair");
     expect_status(4'b0001, "idle after the first pair");
@@ -1195,6 +1237,8 @@
     if (irq_rise_time < 0)
       bench_fail("irq did not rise on the second PAIR_DONE");
     event2 = irq_rise_time - 2 - irq_delay;
+    if (event2 != next_reg_edge(u_rpt.accept_time[8]))
+      bench_fail($sformatf("second PAIR_DONE at %0d, fourth report accepted at %0d", event2, u_rpt.accept_time[8]));
     coincident = 0;
     count = 0;
     event_done = 0;
@@ -1220,12 +1264,15 @@
       bench_fail($sformatf("PAIR_DONE at %0d, predicted %0d: CLEAR did not meet it", event2, predicted));
     expect_reg(ADDR_IRQ_STATUS, 32'h1, 32'h3, "PAIR_DONE set although CLEAR met it");
 
-    // third pair: the fourth report enters while three wait and one leaves
+    // third pair: the fourth report enters while three wait and one leaves,
+    // and is accepted two cycles later than in the first pair
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
     u_axi.idle_wait();
     do
       @(posedge core_drive);
     while (core_cycle % 3840 != 0);
     start3 = longint'(core_cycle);
+    irq_rise_time = -1;
     expect_pair(0, 2);
     u_rpt.hold = 1;
     send_pair(0, 2, ok);
@@ -1233,6 +1280,11 @@
     u_rpt.hold = 0;
     u_rpt.wait_accepted(12, 40000 * pair_nsb(0), "third register pair");
     wait_core(60);
+    if (irq_rise_time < 0)
+      bench_fail("irq did not rise on the third PAIR_DONE");
+    if (irq_rise_time - 2 - irq_delay != next_reg_edge(u_rpt.accept_time[12]))
+      bench_fail($sformatf("third PAIR_DONE at %0d, fourth report accepted at %0d",
+                           irq_rise_time - 2 - irq_delay, u_rpt.accept_time[12]));
     final_counts(1, 0, "third register pair");
 
     // both interrupt sources
@@ -1537,35 +1589,331 @@
     expect_status(4'b0001, "running and idle at the end");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Fourth report held, aborted and reset around its acceptance
+  // --------------------------------------------------------------------------
+  // With the first three reports of the pair taken, waits for the fourth to be
+  // presented with rpt_ready low and returns the edge that first showed it.
+  task automatic wait_fourth(input int base, output longint presented);
+    longint waited;
+    u_rpt.wait_accepted(base + 3, 40000 * pair_nsb(0), "first three reports of the pair");
+    u_rpt.hold = 1;
+    waited = 0;
+    while (u_rpt.head_time < 0) begin
+      @(posedge core_drive);
+      if (++waited > 20000 * pair_nsb(0))
+        bench_fail("fourth report not presented");
+    end
+    presented = u_rpt.head_time;
+    if (u_rpt.accepted != base + 3 || rpt_valid !== 1'b1 || rpt_data[32:31] !== 2'd3)
+      bench_fail($sformatf("fourth report expected on the port, found valid %b data %h", rpt_valid, rpt_data));
+  endtask
+
+  // rpt_ready high on edge at alone, which must take the fourth report
+  task automatic accept_at(input longint at, input int base);
+    report_window(at, at);
+    @(posedge core_drive);
+    if (u_rpt.accepted != base + 4 || u_rpt.accept_time[base + 4] != at)
+      bench_fail($sformatf("fourth report not accepted at edge %0d", at));
+  endtask
+
+  task automatic test_report_hold();
+    logic [31:0] data;
+    longint      presented;
+    longint      accept_edge;
+    longint      event_edge;
+    int          base;
+    int          reads;
+    bit          ok;
+
+    load_case("kat");
+    watchdog_cycles = 20000 + 2 * 30000 * pair_nsb(0);
+    power_on_reset();
+    calibrate_axi();
+
+    // irq delay from a stream error, then PAIR_DONE alone enabled
+    reg_write(ADDR_CONFIG, case_config[0]);
+    start_core();
+    send_early_last(0, 0);
+    wait_core(60);
+    expect_reg(ADDR_IRQ_STATUS, 32'h2, 32'h3, "STREAM_ERROR before the held pairs");
+    measure_irq_delay();
+    reg_write(ADDR_IRQ_ENABLE, 32'h1);
+    reg_write(ADDR_IRQ_STATUS, 32'h2);
+    reg_write(ADDR_CTRL, CTRL_CLEAR);
+    check_irq(1'b0, "irq before the held pairs");
+
+    // held for 40 or 41 cycles, so that the acceptance takes each register clock phase once
+    for (int phase = 0; phase < 2; phase++) begin
+      base = u_rpt.accepted;
+      expect_pair(0, phase);
+      send_pair(0, phase, ok);
+      wait_fourth(base, presented);
+      accept_edge = presented + 40;
+      if (accept_edge % 2 != phase)
+        accept_edge++;
+      irq_rise_time = -1;
+
+      reads = 0;
+      while (longint'(core_cycle) < accept_edge - 14) begin
+        reg_read(ADDR_IRQ_STATUS, data);
+        if (data[0] !== 1'b0)
+          bench_fail($sformatf("PAIR_DONE set while the fourth report waits (IRQ_STATUS read at %0d, presented at %0d)",
+                               u_axi.rd_edge[u_axi.rd_tickets], presented));
+        reg_read(ADDR_PAIR_COUNT, data);
+        if (data[15:0] != 16'(phase))
+          bench_fail($sformatf("PAIR_COUNT %0d while the fourth report waits, expected %0d", data[15:0], phase));
+        reads++;
+      end
+      if (reads < 2)
+        bench_fail($sformatf("only %0d register reads during the hold", reads));
+      if (irq !== 1'b0 || irq_rise_time >= 0)
+        bench_fail("irq rose while the fourth report waited");
+
+      accept_at(accept_edge, base);
+      wait_core(30);
+      event_edge = irq_rise_time - 2 - irq_delay;
+      if (irq_rise_time < 0 || event_edge != next_reg_edge(accept_edge))
+        bench_fail($sformatf("PAIR_DONE at %0d after the fourth report's acceptance at %0d, expected at %0d",
+                             event_edge, accept_edge, next_reg_edge(accept_edge)));
+      expect_reg(ADDR_IRQ_STATUS, 32'h1, 32'h3, "PAIR_DONE after the held fourth report");
+      expect_reg(ADDR_PAIR_COUNT, 32'(phase + 1), 32'hFFFF, "PAIR_COUNT after the held fourth report");
+      $display("fourth report held %0d cycles, %0d read pairs while held, PAIR_DONE %0d cycles after the acceptance",
+               accept_edge - presented, reads, event_edge - accept_edge);
+      reg_write(ADDR_IRQ_STATUS, 32'h1);
+      check_irq(1'b0, "irq after PAIR_DONE clear");
+      u_rpt.hold = 0;
+    end
+    final_counts(2, 0, "held pairs");
+  endtask
+
+  task automatic test_report_abort();
+    longint presented;
+    int     base;
+    bit     ok;
+
+    load_case("kat");
+    watchdog_cycles = 20000 + 3 * 30000 * pair_nsb(0);
+    power_on_reset();
+    reg_write(ADDR_IRQ_ENABLE, 32'h1);
+    reg_write(ADDR_CONFIG, case_config[0]);
+    start_core();
+
+    // ABORT while the fourth report is presented, with a second pair behind it
+    base = u_rpt.accepted;
+    expect_pair(0, 0);
+    send_pair(0, 0, ok);
+    send_pair(0, 1, ok);
+    wait_fourth(base, presented);
+    wait_core(100);
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1, "PAIR_DONE while the fourth report is presented");
+    expect_reg(ADDR_PAIR_COUNT, 32'h0, 32'hFFFF, "PAIR_COUNT while the fourth report is presented");
+    reg_write(ADDR_CTRL, CTRL_ABORT);
+    wait_idle("ABORT with the fourth report presented");
+    if (rpt_valid !== 1'b1 || rpt_data[32:31] !== 2'd3)
+      bench_fail("presented fourth report withdrawn by ABORT");
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1, "PAIR_DONE after ABORT, fourth report not yet accepted");
+    expect_reg(ADDR_PAIR_COUNT, 32'h0, 32'hFFFF, "PAIR_COUNT after ABORT, fourth report not yet accepted");
+    check_irq(1'b0, "irq after ABORT, fourth report not yet accepted");
+    accept_at(longint'(core_cycle) + 20, base);
+    wait_core(30);
+    expect_reg(ADDR_IRQ_STATUS, 32'h1, 32'h1, "PAIR_DONE on the aborted pair's fourth report");
+    expect_reg(ADDR_PAIR_COUNT, 32'h1, 32'hFFFF, "PAIR_COUNT on the aborted pair's fourth report");
+    check_irq(1'b1, "irq on the aborted pair's fourth report");
+
+    // nothing of the dropped second pair comes out
+    u_rpt.hold = 0;
+    wait_core(3000);
+    expect_status(4'b0000, "idle after ABORT");
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
+    reg_write(ADDR_CTRL, CTRL_CLEAR);
+
+    // ABORT with the fourth report in the buffer behind a presented first one
+    start_core();
+    base = u_rpt.accepted;
+    expect_pair(0, 0);
+    u_rpt.hold = 1;
+    send_pair(0, 0, ok);
+    while (u_rpt.head_time < 0)
+      @(posedge core_drive);
+    presented = u_rpt.head_time;
+    while (longint'(core_cycle) < presented + report_offset(pair_nsb(0), 3) - report_offset(pair_nsb(0), 0) + 100)
+      @(posedge core_drive);
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1, "PAIR_DONE with the fourth report in the buffer");
+    reg_write(ADDR_CTRL, CTRL_ABORT);
+    wait_idle("ABORT with four reports waiting");
+    u_rpt.trim(1);
+    u_rpt.hold = 0;
+    u_rpt.wait_accepted(base + 1, 1000, "presented first report after ABORT");
+    wait_core(3000);
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h1, "PAIR_DONE for a pair whose fourth report was dropped");
+    final_counts(0, 0, "pair whose fourth report was dropped");
+    check_irq(1'b0, "irq for a pair whose fourth report was dropped");
+  endtask
+
+  function automatic string edge_name(input int offset);
+    if (offset == 0)
+      return "A";
+    return $sformatf("A%s%0d", (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
+  endfunction
+
+  // E, the edge at which the synchronized core reset asserts, is placed
+  // offset edges after the acceptance edge A, whose parity is phase. The
+  // fourth report is taken when presented or one cycle later, at the cycle
+  // that the schedule gives, or after a hold of 12 or 13 cycles.
+  task automatic reset_step(input int phase, input int offset, input bit held, inout int counted);
+    longint presented;
+    longint accept_edge;
+    longint reset_edge;
+    int     base;
+    bit     ok;
+    bit     took;
+
+    start_core();
+    base = u_rpt.accepted;
+    expect_pair(0, 0);
+    send_pair(0, 0, ok);
+    if (held) begin
+      wait_fourth(base, presented);
+      accept_edge = presented + 12;
+    end else begin
+      presented = last_beat_time[0] + 3 + report_offset(pair_nsb(0), 3);
+      accept_edge = presented;
+    end
+    if (accept_edge % 2 != phase)
+      accept_edge++;
+    reset_edge = accept_edge + offset;
+
+    // core_rst_n is sampled low from edge E - 1, so E is the second such edge
+    fork
+      begin
+        while (longint'(core_cycle) < accept_edge - 2)
+          @(posedge core_sample);
+        u_rpt.hold = 1;
+        @(posedge core_sample);
+        u_rpt.hold = 0;
+      end
+      begin
+        while (longint'(core_cycle) < reset_edge - 1)
+          @(posedge core_drive);
+        core_reset_pulse();
+      end
+    join
+    wait_core(60);
+
+    // The report buffer takes the reset at E + 1, so a report presented
+    // then is still taken at that edge.
+    took = (u_rpt.accepted == base + 4);
+    if (took != (offset >= -1))
+      bench_fail($sformatf("core reset at E = %s (A = %0d): fourth report accepted %0d, expected %0d",
+                           edge_name(offset), accept_edge, took, offset >= -1));
+    if (took && u_rpt.accept_time[base + 4] != accept_edge)
+      bench_fail($sformatf("fourth report accepted at %0d, planned %0d", u_rpt.accept_time[base + 4], accept_edge));
+    u_rpt.trim(0);
+    counted += int'(took);
+    expect_reg(ADDR_PAIR_COUNT, 32'(counted), 32'hFFFF, {"PAIR_COUNT after a core reset at E = ", edge_name(offset)});
+    expect_reg(ADDR_IRQ_STATUS, {31'b0, took}, 32'h1, {"PAIR_DONE after a core reset at E = ", edge_name(offset)});
+    check_irq(took, {"irq after a core reset at E = ", edge_name(offset)});
+    expect_status(4'b0000, "idle after the core reset");
+    $display("core reset at E = %s, A = %0d (%0d after presentation): fourth report accepted %0d, PAIR_COUNT %0d",
+             edge_name(offset), accept_edge, accept_edge - presented, took, counted);
+    if (took)
+      reg_write(ADDR_IRQ_STATUS, 32'h1);
+  endtask
+
+  task automatic test_report_reset();
+    int counted;
+    load_case("kat");
+    watchdog_cycles = 20000 + 28 * 30000 * pair_nsb(0);
+    power_on_reset();
+    reg_write(ADDR_IRQ_ENABLE, 32'h1);
+    reg_write(ADDR_CONFIG, case_config[0]);
+    counted = 0;
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = -6; offset <= 4; offset++)
+        reset_step(phase, offset, 0, counted);
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = -1; offset <= 1; offset++)
+        reset_step(phase, offset, 1, counted);
+    final_counts(counted, 0, "core reset sweep");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Identification
+  // --------------------------------------------------------------------------
+  task automatic test_id();
+    logic [31:0] data;
+    watchdog_cycles = 2000;
+    power_on_reset();
+    reg_read(ADDR_ID, data);
+    $display("ID %h: metal revision %0d, %0d lanes", data, data[11:8], data[7:0]);
+    if (data !== ID_VALUE)
+      bench_fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
+  endtask
+
+  // Names joined by '+' run one after another in one simulation.
+  function automatic void split_names(input string list, output string names[$]);
+    int first;
+    names.delete();
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == "+") begin
+        if (i > first)
+          names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
+
   initial begin
+    string test_list;
+    string names[$];
     $timeformat(-9, 3, " ns", 0);
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "kat";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "kat";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    rng = rng_next(64'(seed) * 64'h1000_0001 + 64'd17);
-    u_axi.rng = rng_next(rng ^ 64'h5555_AAAA_0000_1111);
-    u_rpt.rng = rng_next(rng ^ 64'h1234_5678_9ABC_DEF0);
-    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
-      "kat", "random", "collinear", "ties", "tensb", "extremes":
-        test_case();
-      "mixed":
-        test_mixed();
-      "workload":
-        test_workload();
-      "stalls":
-        test_stalls();
-      "registers":
-        test_registers();
-      "resets":
-        test_resets();
-      "errors":
-        test_errors();
-      default:
-        bench_fail($sformatf("unknown test %s", test_name));
-    endcase
-    finish_run();
+    split_names(test_list, names);
+    if (names.size() == 0)
+      bench_fail($sformatf("no case in +test=%s", test_list));
+    foreach (names[i]) begin
+      test_name = names[i];
+      rng = rng_next(64'(seed) * 64'h1000_0001 + 64'd17 + 64'(i) * 64'd1009);
+      u_axi.rng = rng_next(rng ^ 64'h5555_AAAA_0000_1111);
+      u_rpt.rng = rng_next(rng ^ 64'h1234_5678_9ABC_DEF0);
+      case_defaults();
+      $display("case %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+      case (test_name)
+        "kat", "random", "collinear", "ties", "tensb", "extremes":
+          test_case();
+        "mixed":
+          test_mixed();
+        "workload":
+          test_workload();
+        "stalls":
+          test_stalls();
+        "registers":
+          test_registers();
+        "resets":
+          test_resets();
+        "errors":
+          test_errors();
+        "report_hold":
+          test_report_hold();
+        "report_abort":
+          test_report_abort();
+        "report_reset":
+          test_report_reset();
+        "id":
+          test_id();
+        default:
+          bench_fail($sformatf("unknown test %s", test_name));
+      endcase
+      finish_case();
+    end
+    $display("run %s: %0d core cycles, %0d reports", test_list, core_cycle, u_rpt.accepted);
+    if (!failed)
+      $display("BENCH PASS");
+    $finish;
   end
 
 endmodule
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -161,13 +161,13 @@
 =======  ===========  ======  ====================  ==================================
 Offset   Name         Access  Reset                 Fields
 =======  ===========  ======  ====================  ==================================
-0x000    ID           RO      0x7C51_0000 + LANES
+0x000    ID           RO      0x7C51_0100 + LANES   [7:0] LANES, [11:8] metal revision
 0x004    CTRL         WO      0                     [0] START, [1] ABORT, [2] CLEAR; reads 0
 0x008    CONFIG       RW      0x0000_0001           [3:0] NSB, [11:8] BSA, [15:12] BSB
 0x00C    STATUS       RO      0                     [0] RUNNING, [1] BUSY, [3:2] FULL (bit 2 + i: slot i full)
 0x010    IRQ_STATUS   RW1C    0                     [0] PAIR_DONE, [1] STREAM_ERROR
 0x014    IRQ_ENABLE   RW      0                     [1:0] enables of IRQ_STATUS bits
-0x018    PAIR_COUNT   RO      0                     [15:0] pairs reported since CLEAR
+0x018    PAIR_COUNT   RO      0                     [15:0] fourth reports accepted
 0x01C    ERROR_COUNT  RO      0                     [15:0] dropped pairs since CLEAR
 =======  ===========  ======  ====================  ==================================
 
@@ -180,7 +180,18 @@
 idle: the pairs in the channel slots, projection and lanes are dropped, and
 reports not yet presented on the report port are discarded. A report that is
 presented stays until accepted. CLEAR sets PAIR_COUNT and ERROR_COUNT to 0.
-PAIR_DONE is set when the fourth report of a pair enters the report buffer.
+PAIR_DONE is set, and PAIR_COUNT steps by one, when the fourth report of a
+pair (rank combination 3) is accepted on the report port. Both change at the
+first ``reg_clk`` edge after the ``core_clk`` edge that accepts the report,
+so 1 or 2 core cycles after it, and ``irq`` follows. While the fourth report
+waits for ``rpt_ready``, neither moves for its pair. PAIR_COUNT therefore
+equals the fourth reports accepted since the last register reset or CLEAR.
+ABORT keeps a report that is presented, so when that report is a fourth one
+its pair is counted once it is accepted, since all four of the pair's
+reports have then left the block. A pair whose fourth report was discarded
+is not counted. The metal revision in ID is 1 from release 1.2, and 0 in
+releases 1.0 and 1.1, which set PAIR_DONE when the fourth report entered the
+report buffer.
 BUSY is high while any pair is in a channel slot, projection or the lanes.
 After ABORT it falls once a projection in flight has run to its end (at most
 245 NSB + 40 cycles) and the lanes have drained. FULL bit i is high while
@@ -208,6 +219,9 @@
 START and ABORT in one write                    ABORT acts, the core is idle
 IRQ_STATUS clear and event in one cycle         The event sets the bit
 CLEAR and PAIR_DONE event in one cycle          The count is 0 after the cycle
+ABORT while a fourth report is presented        It stays, and its acceptance counts the pair
+Fourth report accepted as a core reset starts   Counted up to edge E + 1 (section 7)
+Fourth reports held back across pairs           Each counts when accepted, in order
 CONFIG write while pairs are in flight          Applies from the next pair's first beat
 Channel beat while both slots are full          Not accepted, ch_ready is low
 Channel beat while projection reads the store   Not accepted, ch_ready is low
@@ -225,3 +239,14 @@
 given in the specification, section 7. An access that starts in the first
 cycle after a reset input rises waits with its valid high and is accepted
 once the two-stage synchronizer has released the logic.
+
+Let E be the ``core_clk`` edge at which the synchronized core reset asserts.
+``ch_ready`` is low from E. ``rpt_valid`` comes from a register of the report
+buffer, which takes the reset at E + 1, so it falls at E + 1 and stays low
+while the reset lasts. A report accepted at E + 1 or before was presented by
+a buffer not yet reset, and when it is a fourth report it is counted: the
+pair toggle that carries PAIR_DONE to the register file is cleared only by
+the register reset, and a core reset does not mask it. A core reset alone
+therefore leaves IRQ_STATUS and PAIR_COUNT with every accepted fourth report
+counted, and discards the reports still in the buffer. Fourth reports
+accepted while the synchronized register reset is asserted are not counted.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -270,6 +270,10 @@
 core is in reset, and the core is idle (not running) afterwards. The register
 file keeps its contents, and no command or event is created.
 
+The pair-done toggle is the exception: it belongs to the register file's
+count, so a core reset keeps it and a register reset clears it (interface,
+section 7).
+
 A register reset alone returns every register to its reset value and clears
 the AXI4-Lite channels. The core goes on with its current pairs and their
 latched configurations, and stays running or idle as it was. No command or
@@ -537,3 +541,24 @@
 simulator evaluates in every bench run. The accumulation loop is held by
 those assertions. The lane interval also shows in the workload figure, where
 the lanes alone would take 21,846 cycles per subband.
+
+13 Revision History
+===================
+
+Each release is listed in the following table with the layers that it
+changed. ID bits [11:8] read the metal revision.
+
+=======  ========  ==============  =====================================================
+Release  Revision  Layers changed  Change and reason
+=======  ========  ==============  =====================================================
+1.0      0         All             First release.
+1.1      0         All             Spare-cell clusters in the base layers, and the ECO
+                                   stage. No change of function.
+1.2      1         M1 to M7, V1    PAIR_DONE and PAIR_COUNT follow the acceptance of a
+                   to V6           pair's fourth report, not its entry into the report
+                                   buffer, so that software that takes PAIR_DONE as the
+                                   sign that a pair's reports have left the block never
+                                   reads a partial pair. The pair toggle is kept through
+                                   a core reset, so that a report accepted just before
+                                   it is counted. ID reads the metal revision.
+=======  ========  ==============  =====================================================
--- a/design.json
+++ b/design.json
@@ -74,10 +74,10 @@
       "+test=tensb +seed=4",
       "+test=mixed +seed=5",
       "+test=workload",
-      "+test=stalls +seed=6",
-      "+test=registers +seed=7",
-      "+test=resets +seed=8",
-      "+test=errors +seed=9",
+      "+test=stalls+report_hold +seed=6",
+      "+test=registers+id +seed=7",
+      "+test=resets+report_reset +seed=8",
+      "+test=errors+report_abort +seed=9",
       "+test=extremes +seed=10"
     ],
     "seconds": 20
