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
reg_clk's arrivals later by the reg_clk lead, inserts whole buffers at the root,
and then tries each delay buffer at each size from BUFx4 to BUFx16f,
keeping a size where the worst crossing skew falls. Trial 1 used the reg_clk lead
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
14.3 ps, so the reg_clk lead was set to 8.1 ps. Trial 2 gave the figures in the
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
BUFx8, 173.1 ps) and predicted -9.2 ps with the reg_clk lead::

    clock: 116 crossings, worst skew -182.3 ps with a reg_clk lead of 8.1 ps, delay wanted 173.4 ps

5 Crossing Skew Check on a Bad Input
====================================

The clock-tree check fails over 20 ps of crossing skew. On release 1.1's
routed layout it failed::

    FAIL clock_tree: insertion core_clk 294.8 ps (limit 350), reg_clk 304.6 ps (limit 420), skew 27.1 ps (limit 80), crossing skew 35.8 ps (limit 20); crossing skew -35.8 ps at slow (scan_lockup_5_18/CLK->u_regs.config_nsb[1]$_DFFE_PP_/CLK); ...

6 Working Sign-Off and Timing Views
===================================

Run "views 2.0" was ``make signoff THREADS=4`` in the working folder at
commit 5e5a5ae, whose base flow inputs are the candidate's (its DEF has the
candidate's digest, 1934c195). Every sign-off check passed but record,
which compared the figures with release 1.2's rows (wire length 531,731 um
against 513,768 um). The project's views check failed::

    FAIL  Liberty SS port slacks within 2.0 ps of the flat layout (worst 3.00 ps, s_axi_rvalid min apart)
    FAIL  Liberty FF port slacks within 2.0 ps of the flat layout (worst 2.73 ps, s_axi_rvalid min apart)

The model's earliest arrival at ``s_axi_rvalid`` was a rising edge at
486.93 ps, where the flat layout's rising edge came at 503.59 ps and its
falling edge at 489.93 ps. The layout tool times a gate whose inputs carry
one signal as switching together, and marks the outputs behind such gates
in the model it writes; one signal reaches the port's last gate
(``AOI21xp5``) on two inputs. With those inputs timed one by one in the
model's session the model read 502.95 ps. Timed that way on both sides of
the comparison, as sign-off times them, the views check passed 61 of 61
(worst 0.82 ps at SS, 0.51 ps at FF); timed so on the model side alone, the
inputs' hold differed by up to 7.85 ps.

7 ECO Stage on Release 2.0
==========================

``make eco`` with the default targets on run "views 2.0"'s database and
sign-off folder listed no endpoint and left the DEF, netlist and GDS
identical to ``6_final`` (run "eco 2.0")::

    eco: sign-off lists no endpoint under the targets; nothing is changed

With ``ECO_HOLD_TARGET=14`` (run "eco tr 2.0") it listed 28 hold
endpoints, scan inputs of the lanes at +12.5 to +14 ps in both modes at
FF, timed and repaired both modes, and added 29 cells and resized 4::

    eco: before repair: scene fast       setup    240.6 ps, hold    12.4 ps
    eco: before repair: scene shift_fast setup    775.0 ps, hold    12.4 ps
    eco: 29 cells added, 4 resized, 0 removed (build/tomcod_csi/reports/6_1_eco_changes.tsv)
    eco: after repair: scene fast       setup    240.6 ps, hold    14.1 ps
    eco: after repair: scene shift_fast setup    775.0 ps, hold    14.1 ps

Sign-off's slack check on that layout (``--only slack``) passed 36 of 36,
with the listed endpoints at +25.0 ps or more (+25.8 ps in the stage), the
worst hold at +14.1 ps in both modes at FF and setup unchanged at +55.0 ps.

8 Metal Stage on Release 2.0
============================

``make metal metal-timing`` with ``METAL_CHANGE=tests/cases/metal_none.eco``
and the DEF's digest, then ``make metal-correlate`` against the sign-off
folder of run "views 2.0" (run "metal c 2.0")::

    metal_correlate: setup pins: 67468 endpoints, mean error -0.15 ps, largest error 21.68 ps, most optimistic +1.20 ps at u_regs.read_data[0]$_DFFE_PP_/D in func (stage 579.07, sign-off 577.86)
    metal_correlate: hold pins: 67464 endpoints, mean error -0.28 ps, largest error 15.98 ps, most optimistic +1.02 ps at u_cov_b.u_macro/addr_in[0] in shift (stage 69.58, sign-off 68.56)

The stage's reserves of 7 ps (setup) and 3 ps (hold) stand above these
(wire correlation document, section 6).

9 reg_clk Reach on Copies of the Layout
=======================================

The spare check's ``reg_clk`` reach item fails on the small case
``tests/cases/checks/spares_reg_clk_moved.def``, where one spare flop
serves a register and its CLK is moved to a ``core_clk`` leaf::

    u_reg_a is 50.3 um from the nearest spare flop on a reg_clk leaf (spare_01_reg_flop_a), over 30 um
    FAIL spares: 2 of 2 clusters complete, farthest cell 24.5 um, reg_clk reach 50.3 um (limits 30 um), 1 problems

On copies of release 2.0's routed DEF with the CLK of ``spare_04_reg_flop_a``
(the row beside the register reset synchronizer), and then of all four
flops of that row, moved to ``clknet_leaf_0_core_clk``, the check named
each moved flop (``not on a reg_clk leaf: spare_04_reg_flop_a (core_clk)``)
and passed with the reach unchanged at 16.6 um, because other rows
serve the same registers within 30 um. A single moved
flop therefore cannot fail the item on this layout; the small case is the
one that shows it failing.
