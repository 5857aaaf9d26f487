// ============================================================================
// csi_tb_report.sv : report port sink and scoreboard
// ============================================================================
`timescale 1ns/1ps

module csi_tb_report (
  input  logic        drive,
  input  logic        sample,
  input  logic        port_rst_n,
  input  logic [63:0] now,
  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [63:0] rpt_data
);
  import csi_tb_pkg::*;

  // ==========================================================================
  // Settings written by the test
  // ==========================================================================
  int          ready_pct  = 100;
  bit          hold       = 0;
  logic [63:0] rng        = 64'd7;

  logic [63:0] expected[$];
  int          accepted   = 0;
  int          fourth_accepted = 0;
  longint      accept_time [int];
  longint      present_time [int];
  longint      first_valid_time = -1;
  logic [63:0] last_data  = 0;

  function automatic int random_below(input int limit);
    rng = rng_next(rng);
    if (limit <= 1)
      return 0;
    return int'(rng_value(rng) % limit);
  endfunction

  function automatic void expect_report(input logic [63:0] data);
    expected.push_back(data);
  endfunction

  // Keep only the first count expected reports.
  function automatic void trim(input int count);
    while (expected.size() > count)
      void'(expected.pop_back());
  endfunction

  task automatic wait_accepted(input int count, input longint limit, input string what);
    longint waited;
    waited = 0;
    while (accepted < count) begin
      @(posedge drive);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("%s: %0d of %0d reports after %0d cycles", what, accepted, count, limit));
    end
  endtask

  initial
    rpt_ready = 0;

  always @(posedge drive)
    rpt_ready = !hold && (random_below(100) < ready_pct);

  // ==========================================================================
  // Monitor
  // ==========================================================================
  logic        prev_live  = 0;
  logic        prev_valid = 0;
  logic        prev_ready = 0;
  logic [63:0] prev_data  = 0;
  int          low_run    = 0;
  int          release_run = 0;
  bit          reset_seen = 0;
  bit          live       = 0;
  int          reset_edges = 0;
  longint      head_time  = -1;

  // The synchronized reset asserts at the second edge that samples the
  // port low (edge E). A handshake up to E still counts, and rpt_valid must
  // be low from E + 1 until the second edge after the release, the last one
  // at which the synchronized reset is still asserted.
  always @(posedge sample) begin
    if (!port_rst_n) begin
      low_run++;
      release_run = 0;
      if (low_run >= 3)
        reset_seen = 1;
      reset_edges = low_run - 2;
    end else begin
      reset_edges++;
      if (low_run > 0)
        release_run = (low_run >= 4) ? 1 : 0;
      else if (release_run > 0 && release_run < 1000)
        release_run++;
      low_run = 0;
    end
    if ((!port_rst_n && low_run >= 3) || (release_run >= 1 && release_run <= 2)) begin
      if (rpt_valid !== 1'b0)
        bench_fail($sformatf("rpt_valid high at edge %0d, E + %0d, while the synchronized core reset is asserted", now, reset_edges));
    end

    live = reset_seen && (port_rst_n || low_run <= 2);
    if (!live)
      head_time = -1;
    if (live) begin
      if (prev_live) begin
        if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1)
          bench_fail("rpt_valid unknown");
        if (prev_valid && !prev_ready && (!rpt_valid || rpt_data !== prev_data))
          bench_fail($sformatf("report %h dropped or changed before it was accepted (valid %b, data %h)",
                               prev_data, rpt_valid, rpt_data));
      end
      if (rpt_valid && first_valid_time < 0)
        first_valid_time = longint'(now);
      if (rpt_valid && head_time < 0)
        head_time = longint'(now);
      if (rpt_valid && rpt_ready) begin
        if (expected.size() == 0)
          bench_fail($sformatf("unexpected report %h", rpt_data));
        else if (rpt_data !== expected[0])
          bench_fail($sformatf("report %0d is %h, expected %h", accepted, rpt_data, expected[0]));
        if (expected.size() != 0)
          void'(expected.pop_front());
        accepted++;
        if (rpt_data[32:31] == 2'd3)
          fourth_accepted++;
        accept_time[accepted] = longint'(now);
        present_time[accepted] = head_time;
        head_time = -1;
        last_data = rpt_data;
      end
    end
    prev_live  = live;
    prev_valid = rpt_valid;
    prev_ready = rpt_ready;
    prev_data  = rpt_data;
  end

endmodule
