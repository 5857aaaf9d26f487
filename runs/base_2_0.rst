.. ============================================================================
.. base_2_0.rst : base-layer trials of release 2.0
.. ============================================================================

==============================
Base-Layer Trials (2.0)
==============================

1 Runs
======

Release 2.0 builds new base layers from the sources of commit 590387f and
the flow changes that follow it: the core reset synchronizer at the core's
centre with the report branch driven from the top of its tree, hold repair
in both modes at the clock tree and global route stages, and the reg_clk
root delay set from the crossing registers. Two trials on the working tree
decided the settings. Each ran the whole flow to GDS with four threads in
its own build folder, with an early form of the reg_clk spare flops (two
clusters), and they are listed in the following table.

=======  =====================================  =============================================
Trial    Inputs                                 Judged by
=======  =====================================  =============================================
1        reg_clk lead 14.3 ps                   ``signoff run ... --only slack`` and the
                                                project's clock-tree check
2        reg_clk lead 8.1 ps                    The project's clock-tree check
=======  =====================================  =============================================

2 Report Reset Branch
=====================

The placement stage drives the kept buffer ``u_report_reset.u_cell`` from
the inverter at the top of the core reset tree, beside the synchronizer's
output register, and places both synchronizer stages at the core's centre,
east of the bank column (142.1, 85.6 um). In trial 1 the report port's
output setup slack in mode func at SS was +132.6 ps, with the path starting
at the synchronizer's output register::

    slack  max  output setup  1  0.132606  rpt_valid  u_core_reset_sync.sync_stage2$_DFF_P_/QN

In release 1.2's first metal trial the same gate, fed from a leaf of the
tree that started at the south-west corner, timed at -196 ps.

3 Hold in Both Modes
====================

The clock tree and global route stages load mode shift beside func, with
``scan_en`` held at 1 as sign-off holds it, and repair hold in all four
scenes to the stages' 15 ps margin. The scenes' worst slacks at the global
route stage of trial 1 were as follows::

    route: after repair: scene slow       setup     51.3 ps, hold    21.0 ps
    route: after repair: scene fast       setup    249.5 ps, hold    15.0 ps
    route: after repair: scene shift_slow setup    651.0 ps, hold    34.0 ps
    route: after repair: scene shift_fast setup    781.3 ps, hold    15.0 ps

Sign-off's slack check on trial 1's routed layout gave the worst slacks in
the following table, in ps. Release 1.1 repaired hold in func alone, and
its worst hold was +1.8 ps in shift at FF.

=============  ==========  =========
Mode, corner   Setup       Hold
=============  ==========  =========
func, SS       +46.1       +29.4
func, TT       +207.9      +20.4
func, FF       +280.9      +12.5
shift, SS      +648.8      +29.4
shift, TT      +733.7      +20.4
shift, FF      +779.5      +12.5
=============  ==========  =========

4 reg_clk Balance
=================

The clock tree stage finds the 116 register paths between the two clocks,
takes the delay that centres their launch less capture arrivals with
reg_clk's arrivals later by the lead, inserts whole buffers at the root,
and then tries each delay buffer at each size from BUFx4 to BUFx16f,
keeping a size where the worst crossing skew falls. Trial 1 used the lead
of release 1.1 (14.3 ps, measured there by the means of all registers).
Its routed worst crossing skew was -20.2 ps at SS. The crossing registers'
arrivals at the tree stage and on the routed layout (extracted, SS) showed
why.

================================  ============  ============  ======
Crossing registers (trial 1)      Tree stage    Routed        Drift
================================  ============  ============  ======
core_clk side, 76 pins, mean      310.9 ps      301.1 ps      -9.8
reg_clk side, 73 pins, mean       293.1 ps      291.4 ps      -1.7
================================  ============  ============  ======

reg_clk drifted 8.1 ps later against core_clk at these registers, not
14.3 ps, so the lead was set to 8.1 ps. Trial 2 gave the figures in the
following table, from the project's clock-tree check on its routed layout.

==============================  =========  =========  =========  =====
Figure                          SS         TT         FF         Limit
==============================  =========  =========  =========  =====
Crossing skew, trial 1          -20.2      -17.4      -16.6      20
Crossing skew, trial 2          -12.3      -10.7      -10.5      20
core_clk insertion, trial 2     315.5      238.2      194.0      350
reg_clk insertion, trial 2      298.1      224.5      182.3      420
==============================  =========  =========  =========  =====

Trial 2's tree stage chose eight delay buffers (BUFx12f, BUFx16f and six
BUFx8, 173.1 ps) and predicted -9.2 ps with the lead::

    clock: 116 crossings, worst skew -182.3 ps with a reg_clk lead of 8.1 ps, delay wanted 173.4 ps

5 Crossing Skew Check on a Bad Input
====================================

The clock-tree check fails over 20 ps of crossing skew. On release 1.1's
routed layout it failed::

    FAIL clock_tree: insertion core_clk 294.8 ps (limit 350), reg_clk 304.6 ps (limit 420), skew 27.1 ps (limit 80), crossing skew 35.8 ps (limit 20); crossing skew -35.8 ps at slow (scan_lockup_5_18/CLK->u_regs.config_nsb[1]$_DFFE_PP_/CLK); ...
