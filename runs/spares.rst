.. ============================================================================
.. spares.rst : the spare cells in the base layers and the re-closure
.. ============================================================================

=====================================
Spare Cells and Re-Closure (1.1)
=====================================

1 Why
=====

Release 1.0 had no spare cell in its base layers. Release 1.1 adds 63
clusters of 22 cells, placed and locked in the floorplan stage
(``flow/tomcod_csi/spares.tcl``; plan and basis in the integration notes,
section "Spare Cells"). The outline, the pin sides, the macro placement and
the RTL stay as released. This record holds the three runs that decided the
flow of release 1.1. Each ran ``make`` with four threads in its own clone of
the project beside the specification's lock, with an empty HOME; the set-up
and synthesis were rebuilt each time and gave the release 1.0 netlist
(93,891 cells).

2 Run spares (commit 6084c84)
=============================

``make signoff THREADS=4`` with the spares in and no other change. The
floorplan stage printed::

    spares: 39 clusters on the grid, 24 added for coverage, worst sampled distance 26.0 um
    spares: 63 clusters, 1386 cells, 177.3 um2

The stitcher still built 16 chains of 1,035 to 1,036 flops with the spare
flops left out. Detailed routing ended with 0 violations. The sign-off
command ended::

    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL tomcod_csi (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but record passed, structure, equivalence and RTL included,
with no configuration entry for the spares. Record failed because the cell
area (14,425 um2) was more than 2% over the release 1.0 record (14,070
um2), which a release run rewrites. Setup slack was +25.6 ps (func SS),
4.4 ps under release 1.0 on the same path (``token_q[5]`` to point 0's
``product_cross_q[3][18]``), and hold slack +1.9 ps (shift FF, the input
``s_axi_awaddr[8]`` to ``u_regs.aw_word[6]``; 12.2 ps in release 1.0 on a
scan link). The stage margin check failed::

    stage     slack    drift  margin   hold   slack   drift  margin
    place      83.0     57.4    55.0              -       -       -
    cts        59.4     33.8    25.0           15.0    13.1    15.0
    grt        25.0     -0.5    15.0           15.0    13.1    15.0
    drt        22.0     -3.5     0.0           12.3    10.4    15.0
    FAIL stage_margins: sign-off setup slack 25.6 ps; worst stage cts, drift 33.8 ps against 25 ps margin; ...

The global route stage's log gave the cause: its worst setup slack was
60.2 ps after global routing and 25.0 ps after the stage's repair, whose
setup repair had nothing to do at a 15 ps margin and whose hold repair then
took 35 ps of setup slack. The project's own checks after the stage margin
check were cut short when the next run reused the build folder; the spare
check on this run's routed DEF passed (63 of 63 clusters complete, farthest
standard cell 26.1 um). ``check_floorplan.py`` on its placed DEF counted the
189 spare flops as scan flops out of the chains; it now counts them apart
(commit 6d1ee80).

3 Run margins (commit 8012033)
==============================

The placement and clock tree margins were raised to the drifts of run
spares plus 6 ps (64 and 40 ps) and the flow rerun to ``6_final``. The
layout moved: placement read 86.9 ps (so its drift grew with its margin),
the clock tree stage's setup fell to 26.0 ps after its hold repair, global
route read 25.6 ps, detailed route 16.4 ps with 2 violations. The run was
stopped before sign-off and the margins put back (commit d021799).

4 Run grt40 (commit cb7b873 with the change of commit c468579)
==============================================================

Global route's repair gained a second setup repair after its hold repair,
at a setup margin of 40 ps (commit c468579). Placement and the clock tree
were unchanged from run spares (83.0 and 59.4 ps). The stages read::

    5_1_grt  after global route 60.18 ps, after repair 44.62 ps setup, 15.0 ps hold
    5_2_route  0 violations, 36.11 ps setup, 12.10 ps hold

``signoff run ... --only slack,electrical,routing,clocks,placement --out
build/signoff_e1`` passed all five groups: setup +41.3 ps at func SS, hold
+1.8 ps (shift FF, the same input path as in run spares), clock skew
63.2 ps, port skew 24.5 ps, clock slew 29.6 ps. Against these, every stage
lies inside its margin: placement 41.7 of 55 ps, clock tree 18.1 of 25 ps,
global route 3.3 of 40 ps and detailed route -5.2 of 0 ps. This flow is the
one of release 1.1 (``release_1_1.rst``).

5 The spare-cell check on a bad input
=====================================

``signoff/checks/spares.py`` fails on the hand-written case of
``tests/cases/checks`` (``spares_cluster_removed.def``: cluster 1 missing,
a cell 69.9 um from the only complete cluster). On a copy of run grt40's
routed DEF with the 22 cells of cluster 30 taken out, it gave, with exit
status 1::

    spares: 104414 standard cells, farthest 31.9 um from a complete cluster (output6639)
    FAIL spares: 62 of 63 clusters complete, farthest cell 31.9 um (limit 30 um), 23 problems

and on the DEF as routed::

    PASS spares: 63 of 63 clusters complete, farthest cell 26.1 um (limit 30 um), 0 problems
