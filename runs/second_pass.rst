.. ============================================================================
.. second_pass.rst : second routed pass and the whole sign-off run
.. ============================================================================

=============
Second Pass
=============

1 Run
=====

Commit 4d510b5 was cloned into an empty folder and ``make signoff`` ran
there with four threads and an empty HOME. It rebuilt the set-up, synthesis,
floorplan, placement, clock tree, routes, fill and GDS, ran the whole
sign-off command, then the stage-margin script and the project's checks.
The layout was byte-identical (same DEF hash) to the one built earlier from
the same flow inputs, so the flow repeats exactly at a fixed thread count.

2 Changes from the First Pass
=============================

Placement buffers every port, the pre-route wire values of M1 to M7 are the
platform's times 0.750 as fitted on the first pass, the structure entries
are listed and the shift crossing entry is gone. The bench has its twelve
runs.

3 Sign-Off
==========

The verdict line and the lines that did not pass were::

    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tomcod_csi: run once with --record, and commit it
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL tomcod_csi (not signed off): 26 passed; failed: record; open: mutants

Every other check passed, among them slack (36 items), clocks, electrical,
routing (0 router violations), drc (0 violations beyond the stock ones),
lvs, ir, gatesim (24 items), equiv, rtl, crossings and coverage. The main
figures are given in the following table.

=========================  ============
Figure                     Value
=========================  ============
setup_slack_ns (func SS)   +0.0190
hold_slack_ns (func FF)    +0.0091
clock_latency_ns           0.277
clock_skew_ns              0.034
port_skew_ns               0.020
ir_drop_pct                1.47
power_mw (workload)        72.5
utilisation_pct            53.05
placed_cells               103,373
synth_cells                96,017
lines_percent              98.6
branches_percent           97.5
mutants_percent            83.3
control_mutants_percent    95.0
bench_subband_cycles       22,135
=========================  ============

The record check only needs runs/signoff.csv. A second whole run of the
same layout with ``--record`` wrote it and ended with
``SIGNOFF OPEN tomcod_csi (not signed off): 27 passed; open: mutants``,
with the same figures.

4 Own Checks
============

The project's checks gave the following results on this layout.

=================  ======  ==========================================================
Check              Result  Figure
=================  ======  ==========================================================
xcheck             PASS    no control output unknown after each reset
clock_tree         PASS    insertion 308.7 ps (core_clk), 282.1 ps (reg_clk), skew
                           29.5 ps, crossing skew 17.2 ps, at SS with derates
slvt_share         PASS    0.00% of 103,382 instances
scan_shift         PASS    16 chains of 1,035 to 1,036 flops, flushed with the traced
                           length and inversion
utilization        FAIL    51.51% at the start against 53%, 53.05% after fill
layer_rc           FAIL    mean error -0.23%, but one path 43.2 ps optimistic (25)
stage_margins      FAIL    placement drift 49.1 ps against its 40 ps margin
=================  ======  ==========================================================

The stage margins measured were as follows (setup, ps)::

    stage     slack    drift  margin
    place      68.1     49.1    40.0
    cts        38.6     19.6    25.0
    grt        29.0     10.0    15.0
    drt         7.6    -11.3     0.0

5 Diagnosis
===========

The layer RC fit of the first pass (0.750) brought the mean error from
+3.55% to -0.23%, but on the new layout one path reads 43.2 ps optimistic.
The check's scale table shows that a scale of about 1.27 times the present
values (0.95 of the platform's) keeps the mean under 3% and every path
within 25 ps on this layout, and the first pass's table gives about +2.8%
there. The smaller wire estimate also made placement repair stop earlier,
so that placement read 68.1 ps where sign-off reads 19.0 ps, which the
40 ps placement margin does not cover. Both are listed in
``signoff/pending``. The next run takes the layer scale to about 0.95 and
the placement margin to the measured drift, and repeats both checks.

6 Not Checked
=============

All timing and power figures that involve the SRAMs rest on their
typical-only views (derated by 10%) and the requirements' power estimates,
so they are estimates. ASAP7 has no LVS deck, so lvs traced metal to pins
and extracted no devices.
