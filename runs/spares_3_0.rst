.. ============================================================================
.. spares_3_0.rst : SLVT spare cells of release 3.0
.. ============================================================================

==============================
SLVT Spare Cells (3.0)
==============================

1 Cause
=======

A metal-only change cannot change a cell's threshold, and release 2.0's
clusters hold only LVT xp5 gates and LVT and RVT flops. Release 1.2's change
through them closed at +64.5 ps at 909 ps, which is about -11.5 ps at the
grade's 833 ps. Each cluster now also holds ten SLVT cells of x1 drive or
more (``flow/tomcod_csi/spares.tcl``, commit 6d61829), and the spare check
has two reach items for them. The mix is given in the integration notes,
section "Spare Cells".

2 Run spares 3.0 (commit 6d61829)
=================================

``make floorplan THREADS=4`` and then ``make place THREADS=4`` in a clone
of the project. The committed flow of that commit synthesizes and places at
909 ps, since the grade's period is not yet a flow input there, so the
netlist is the product clock's. The floorplan stage printed::

    spares: 39 clusters on the grid, 19 added for coverage, worst sampled distance 26.0 um
    spares: 58 clusters, 1856 cells, 254.5 um2

Three-row clusters have their centres half a row higher than two-row ones,
so the coverage pass added 19 clusters instead of 24. The placement stage
put six ``reg_clk`` rows beside clusters 00, 01, 04, 06, 07 and 13, and
placement ended at +83.4 ps (func SS, 909 ps). The spare check on the
placed DEF ended::

    spares: 101935 standard cells, farthest 26.1 um from a complete cluster (_100517_)
    spares: 58 complete clusters with SLVT gates, farthest standard cell 26.2 um from their SLVT gates (_100517_)
    spares: 116 SLVT spare flops on core_clk leaves, farthest standard cell 25.8 um from one (_124735_ to spare_14_flop_slvt_a)
    PASS spares: 58 of 58 clusters complete, farthest cell 26.1 um, SLVT gates 26.2 um, SLVT flops 25.8 um, reg_clk reach 16.5 um (limits 30 um), 0 problems

The SLVT share check gave 580 SLVT of 103,824 instances (0.56%), and
``check_floorplan.py`` and the placement check passed, with none of the
314 spare flops in a chain. Release 2.0's ``spares.tcl`` was run on the
same netlist in a build folder of its own to measure the utilization, as
the following table gives.

================  ========  ======  =========  ===========
Mix               Clusters  Cells   Area       Utilization
================  ========  ======  =========  ===========
Release 2.0       63        1,386   177.3 um2  51.68%
SLVT cells added  58        1,856   254.5 um2  51.85%
================  ========  ======  =========  ===========

The check was seen to fail on ``tests/cases/checks/spares_slvt_swapped.def``
(SLVT gates 50.1 um) and ``spares_slvt_flop_moved.def`` (SLVT flops
49.3 um). It cannot judge the floorplan DEF, so it fails there. After the
floorplan alone it stopped on the missing ``spares_reg_plan.tsv``, and with
that plan in place on the first unplaced cell (``component _100515_ is not
placed``). The plan's own reach at the floorplan, on the stage's samples
of every fourth row every 1 um, was 26.0 um to a cluster, 26.0 um to a
cluster's SLVT gates and 25.5 um to an SLVT flop.

3 Not Run
=========

The clock tree, routing and sign-off were not run on this change, so the
trace of an SLVT flop's CLK through the built tree and the spares' effect
on timing at 833 ps are not measured here. No trial metal change through
the SLVT spares has been timed.
