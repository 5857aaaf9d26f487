.. ============================================================================
.. synthesis.rst : first synthesis and cells per lane count
.. ============================================================================

=================
First Synthesis
=================

1 Run
=====

The complete RTL was synthesized with ``tools/synth.tcl`` at the functional
SDC (909 ps), with the set-up's don't-use list, four threads and the
register policy that keeps every register by name. LANES was set to 2, 3
and 4 in build copies of ``rtl/tomcod_csi.sv``, because LANES is a local
parameter there and cannot be set from the command line. All three runs
read the same snapshot of the RTL. The LANES = 3 netlist was then taken
through the floorplan, scan replacement, power grid, global placement,
scan stitching and placement repair of the flow.

2 Results
=========

The synthesized cells, registers and area are given in the following
table. Area includes the nine macros at their Liberty area (9,516 um2), and
the slack is the synthesis estimate of the layout.

=====  ==========  ===========  ===========  ================  ===================
LANES  Cells       Registers    Area (um2)   Cell area (um2)   Estimated miss (ps)
=====  ==========  ===========  ===========  ================  ===================
2      79,235      13,448       19,495       9,979             35
3      94,841      16,572       21,555       12,039            40
4      115,212     19,694       24,021       14,505            62
=====  ==========  ===========  ===========  ================  ===================

The placed LANES = 3 design is counted in the following table.

=================================  ==========
Item                               Count
=================================  ==========
Standard cells after repair        101,751
Well taps                          5,693
Tie cells                          50
Macros                             9
Instances in all                   107,503
=================================  ==========

At placement the worst setup slack was +53.7 ps with the placement margin
of 40 ps applied in repair, with ideal clocks and estimated wires, and the
utilization was 53%.

3 Lane Count
============

No lane count comes near the planned 48,000 placed instances: each lane
adds about 18,000 cells, and the rest of the design alone is about 41,000.
LANES = 2 comes nearest, at an estimated 90,000 placed instances, but two
lanes take 4,096 x 16 / 2 = 32,768 cycles per subband, which misses the
specification's 22,600. LANES = 3 is the smallest count that meets the
throughput, and it stays. The instance count is then about 2.2 times the
plan.

4 Not Checked
=============

LANES = 2 and 4 were not placed, so their placed counts are estimates from
the LANES = 3 growth. All slacks rest on the typical-only SRAM views,
derated by 10%, and are estimates.
