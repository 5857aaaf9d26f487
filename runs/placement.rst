.. ============================================================================
.. placement.rst : first placement on the designed floorplan
.. ============================================================================

=================
First Placement
=================

1 Run
=====

The LANES = 3 netlist of commit 5c368f8 (94,841 cells) was taken through the
floorplan, scan replacement, power grid, timing-driven global placement,
scan stitching, electrical and setup repair and detailed placement with
``make place`` (four threads). Timing is at SS with 5% derates, 10% on the
typical-only macros, 27 ps of setup uncertainty, ideal clocks and the
platform's wire values.

2 Floorplan
===========

The core size solves (1.6 (H + 2m) - 2m) H = (cells + macros) / 0.53 with a
2.16 um margin m, from 13,246.9 um2 of cells (every flop at its scan
flop's area) and 9,684.8 um2 of macros by their LEF sizes. That gives a
core 163.6 um tall, shorter than the 166.6 um covariance store, so the core
takes the minimum of 618 rows. The die is 273.888 x 171.180 um (1.6:1) and
the core 269.568 x 166.860 um, at 51.4% utilization at the floorplan and
53% after placement. The 53% starting utilization is therefore a miss of
1.6 points, listed in ``signoff/pending``.

3 Timing
========

Repair took the worst setup slack from -239 ps after global placement to
+53.7 ps, with TNS 0, against the target of -45 ps (5% of the period). The
worst paths after repair lie in the lanes' Schur multipliers, for example::

    g_lane[2].u_lane.schur_b[12] -> u_schur_multiplier.high[31]   +53.7 ps
    g_lane[1].u_lane ... u_schur_multiplier.low[34]               +56.4 ps

Most of their 785 ps arrival is the full-adder compressor chain of the
partial products. The worst reg_clk endpoints have 163.6 ps. Hold with
ideal clocks was -7.2 ps worst and -37 ps total, and was left for the clock
tree stage. A trial global route gave no overflow and 11.4% usage.

4 Scan
======

16,572 scan flops stand in 16 chains of 1,035 or 1,036, with 42 lockup
latches where a chain passes between the two clock trees. The scan_en port
drives one buffer, which feeds a tree to every scan flop and both clock
gates.

5 Not Checked
=============

The slacks rest on the typical-only SRAM views, derated by 10%, and are
estimates. The 42 lockup latches could be fewer if the flops were ordered by
clock domain within each chain. This was not tried.
