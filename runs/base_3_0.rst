.. ============================================================================
.. base_3_0.rst : base-layer trials of release 3.0
.. ============================================================================

==============================
Base-Layer Trials (3.0)
==============================

1 Runs
======

Release 3.0 builds new base layers closed with ``core_clk`` at 833 ps and
``reg_clk`` at 1,666 ps, from release 2.0's RTL (``git diff 08571d9 --
rtl/`` is empty). Release 2.0's layout was timed at the new period first,
and three trials then ran the whole flow to GDS with four threads, each in
its own build folder. They are listed in the following table.

==========  =======  ==========================================  ========================================
Run         Commit   Inputs                                      Judged by
==========  =======  ==========================================  ========================================
2.0 at 833  dafacf2  Release 2.0's layout (DEF 1934c195), the    ``signoff run ... --only timing`` of both
                     constraints with the period of each         configurations
                     configuration
trial A     3f75675  The flow at 833 ps, SLVT swaps on what      ``--only timing`` of the grade, the
                     misses the stage's margin, hold repair      clock-tree check, the crossing registers'
                     last at global route                        drift
trial B     ef05959  As A, with the macro clock buffers sized    The clock-tree check
trial C     d1006a5  As B, with the 14.1 ps reg_clk lead, the    ``--only timing`` of both configurations,
                     insertion bound and the SLVT spare          every own check, the boundary table, the
                     clusters                                    ECO and metal stages
==========  =======  ==========================================  ========================================

Trial A ran on the working tree whose flow changes were committed
unchanged as 3f75675, and the first timing of release 2.0's layout on the
constraints committed as dafacf2. Trial C's flow is the release
candidate's, and its DEF has the candidate's digest
(``runs/release_3_0.rst``).

2 Release 2.0's Layout at 833 ps
================================

With the grade's configuration, sign-off's slack check failed on release
2.0's layout in mode func at SS alone::

    fail setup/func/SS: -0.020966 ns (at least 0), u_projection.token_q[4]$_DFF_P_/QN to u_projection.g_point[1].u_gram.product_cross_q[2][17]$_DFF_P_/D; 143 of 33734 endpoints miss, by 0.7363 ns in all

Hold was +12.5 ps at FF in both modes, as at 909 ps, and the product's
configuration on the same layout gave +55.0 ps of setup, release 2.0's
figure. The failing endpoints are given by class in the following table
(``flow/reports/endpoint_classes.py``).

========================  =========  ========  ========  ==================================================
Class                     Endpoints  Worst     Sum       Worst path
========================  =========  ========  ========  ==================================================
Gram operand select       78         -21.0 ps  -511.4    ``u_projection.token_q[4]`` to a Gram product of
                                                         point 1
Lane multiplier           52         -13.6 ps  -190.6    ``g_lane[0].u_lane.cross_a[3]`` to ``cross_rr[16]``
Projection point          11         -7.7 ps   -25.9     The inverse square root's seed to its partial
                                                         product
Beam former               2          -5.1 ps   -8.4      ``channel_q[54]`` to ``weighted_im_q[24]``
========================  =========  ========  ========  ==================================================

Every class is logic within one unit, and no port path fails. The worst
class misses by 21 ps, so each was left to the flow's repair at the new
period, with SLVT free for swaps on what still misses. Trial A met 833 ps
with +50.7 ps at SS on that alone, so no register copy of ``token_q`` and
no region for a lane was made. The port slacks of
release 2.0's layout at 833 ps are given in section 8.

3 Threshold Voltage
===================

Synthesis stays on LVT (96,167 cells at 833 ps). After setup repair on LVT
and RVT, the placement, clock tree and global route stages run one
threshold-swap pass with SLVT freed on the endpoints that still miss the
stage's margin, and stop above a cap of 20% of the instances, which leaves
8 points of the specification's 28% for the spare clusters and an ECO.
The pass ran at placement alone in every trial, since the later stages
met their margins on LVT and RVT::

    slvt: 9173 SLVT of 108087 instances (8.49%, cap 20.0%), worst setup 63.4 ps
    slvt: worst setup 35.4 ps meets the margin of 25 ps, no swap
    slvt: worst setup 47.8 ps meets the margin of 40 ps, no swap
    slvt: 7735 SLVT of 110384 instances (7.01%, cap 20.0%), worst setup 47.8 ps

Repair at the later stages swapped some of the cells back, and trial C's
routed layout holds 7,735 SLVT cells, 580 of them spares, which is 6.95% of
111,354 instances (own check). The leakage that they cost is given with
the power figures in ``runs/release_3_0.rst``.

4 core_clk Tree
===============

Release 2.0's core_clk tree had a path depth of 8 with 401 leaf buffers,
against 6 to 7 with 421 in release 1.1 (release 1.1 rebuilt to the clock
tree stage from commit e4f7eb3). Both roots stand at the south-west port.
The tree builder put release 2.0's first branching point at the core's
centre, 206 um from the root (Manhattan), with a repeater on the trunk,
where release 1.1's stood 152 um away with none. The cells of the trunk in the two
databases of the clock tree stage are these, in DEF units of 1/1000 um::

    release 2.0  - clkbuf_0_core_clk BUFx16f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 10044 2430 ) FS ;
    release 2.0  - clkbuf_1_0__f_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 81648 45630 ) FS ;
    release 2.0  - clkbuf_leaf_0_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 143856 74520 ) N ;
    release 1.1  - clkbuf_0_core_clk BUFx16f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 10368 15120 ) N ;
    release 1.1  - clkbuf_leaf_0_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 90288 87480 ) N ;

The branching point follows the placement, so the depth changes from one
placement to the next: the same builder settings gave depth 6 to 7 on
trials A and B. Release 2.0's latest core_clk pin at SS was not a register
but ``u_bank_b0``'s clock pin (339.2 ps against a mean of 313.7 ps), whose
buffer had the smallest size of the list. Settings of the builder were
tried on release 2.0's placement at the clock tree stage, with the results
of the following table (the builder's own latency estimate of the
registers).

=====================================  =====  ==============  ===================================
Setting                                Depth  Latency (ps)    Result
=====================================  =====  ==============  ===================================
Release 2.0's                          8      304.5 to 312.6  Reproduces release 2.0
``-no_timing``                         8      309.4 to 317.5  Not the data paths' doing
``-distance_between_buffers 300``      8      304.5 to 312.6  No change
``-load_ratio 0.8``                    7      282.6 to 299.8  Register slew 50.5 ps
``-sink_clustering_max_diameter 60``   7, 8   291.5 to 305.4  On trial B's placement: depth 8 to
                                                              9, 290.2 to 299.6 against 273.4 to
                                                              282.6, so not taken
Macro clock buffers sized              8      304.5 to 312.6  Macro pins -6.4 to +0.5 ps from the
                                                              mean, against 6 to 15 ps late
=====================================  =====  ==============  ===================================

No builder setting shortened the tree on both placements, so the flow
bounds the result instead. Each macro clock buffer is sized (BUFx4 to
BUFx16f) to bring its pin nearest the mean register arrival, and the stage
stops when the latest core_clk pin's estimate passes 335 ps. The latest pin
came out 9.1 to 13.1 ps earlier routed than estimated (release 2.0, trials
A and B), so the bound keeps the routed insertion under 330 ps. Trial C's
stage reported::

    clock: latest core_clk pin spare_55_flop_c/CLK at 297.8 ps (bound 335.0 ps)

Its routed core_clk insertion at SS was 289.9 ps, with the first branching
point 137 um from the root and no trunk repeater (path depth 7 to 8).

The bound was seen to stop the stage, with an error that ended it, on
release 2.0's placement, where the tree came out one level deeper as in
release 2.0 (macro buffers sized, period 909 ps)::

    clock: latest core_clk pin u_bank_b0.addr_q[3]$_DFF_P_/CLK at 342.7 ps (bound 335.0 ps)
    clock: core_clk reaches u_bank_b0.addr_q[3]$_DFF_P_/CLK at 342.7 ps, over the bound of 335.0 ps

5 reg_clk Lead
==============

Trial A aimed the reg_clk root delay with release 2.0's reg_clk lead of 8.1 ps, and
its routed crossing skew was -16.0 ps at SS. The crossing registers' mean
arrivals at the clock tree stage and on the routed layout (extracted, SS,
``flow/reports/crossing_drift.tcl``) are given in the following table.

================================  ============  ============  ======
Crossing registers (trial A)      Tree stage    Routed        Drift
================================  ============  ============  ======
core_clk side, 65 pins, mean      290.2 ps      276.2 ps      -14.0
reg_clk side, 77 pins, mean       283.7 ps      283.8 ps      +0.1
================================  ============  ============  ======

reg_clk drifted 14.1 ps later against core_clk at these registers, so the
reg_clk lead was set to 14.1 ps. The own clock-tree check gave the crossing skews
of the following table, in ps.

=========  =========  =========  =========  =====
Trial      SS         TT         FF         Limit
=========  =========  =========  =========  =====
A (8.1)    -16.0      -10.4      n/a        20
B (8.1)    -13.0      n/a        n/a        20
C (14.1)   +19.5      +19.2      -19.7      20
=========  =========  =========  =========  =====

Trial C's worst crossings lie on both sides, the core reset synchronizer's
output register to the register file at SS and TT and a lockup latch to a
lane multiplier at FF, so no other root delay lowers the worst of the
three corners. Its reserve is 0.3 ps, and the spread of the crossing
registers' arrivals, not the reg_clk lead, sets it. Trial A's TT and trial B's TT
and FF figures were not run.

6 Hold After the Last Setup Repair
==================================

Global route repairs setup and swaps thresholds first and hold last, with
no setup repair after it. The stage's scenes on trial C were::

    route: after repair: scene slow       setup     47.8 ps, hold    34.0 ps
    route: after repair: scene fast       setup    176.8 ps, hold    15.0 ps
    route: after repair: scene shift_slow setup    579.7 ps, hold    34.1 ps
    route: after repair: scene shift_fast setup    711.6 ps, hold    15.0 ps

Sign-off's slack check on trial C gave +47.0 ps of setup and +12.6 ps of
hold (FF, both modes) with the grade's configuration, and +123.0 and
+12.6 ps with the product's.

7 Timing ECO on the Grade's Run
===============================

``make eco`` reads the sign-off run of SIGNOFF_READ, the grade. With
targets of 0 ps, trial C's run listed no endpoint, and the ECO's DEF and
netlist were trial C's byte for byte (DEF 4d24a027)::

    eco: sign-off lists no endpoint under the targets; nothing is changed

A trial with a setup target of 50 ps and a hold target of 14 ps listed 1
setup and 28 hold endpoints from the grade's run, and 0 setup and 28 hold
endpoints from the product's, which meets the setup target by 73 ps. The
stage added 34 cells and resized 81::

    eco: before repair: scene slow       setup     47.0 ps, hold    30.3 ps
    eco: before repair: scene fast       setup    178.2 ps, hold    12.6 ps
    eco: 34 cells added, 81 resized, 0 removed (build/tomcod_csi/reports/6_1_eco_changes.tsv)
    eco: after repair: scene slow       setup     57.0 ps, hold    35.7 ps
    eco: after repair: scene fast       setup    178.2 ps, hold    14.1 ps

The stage's timing before repair equals sign-off's (+47.0 and +12.6 ps).
Sign-off's timing of the ECO layout is given in ``runs/release_3_0.rst``.

8 Boundary Slacks
=================

Release 2.0's boundary table predicted that the channel input setup would
fall to about +24 ps, the report input to about +33 and the channel output
to about +40 ps at 833 ps. The measured figures are in the integration
notes, section 4, for trial C at both periods, and for release 2.0's
layout at 833 ps.

9 Trial Metal Change
====================

A change of release 1.2's kind was applied to trial C's layout by the
metal stage and timed at 833 ps with its reserves (7 ps setup, 3 ps hold):
``rpt_ready`` from its port buffer and the presented report into an SLVT
NAND2x1 of cluster 25, beside the select unit, through its SLVT INVx2 into
its SLVT spare flop (``tests/cases/metal_trial_3_0.eco``). It is not
released. The stage reported::

    metal: 6 pin changes, 2 new nets, 0 nets rerouted alone, 6 nets touched (4 had wires)
    metal: 257318 cells, none added, moved, resized or removed
    metal timing: func SS: 6 of 6 pins timed, 33838 endpoints of setup, design worst setup 16.8 ps and hold 25.0 ps
    metal timing: func FF: 6 of 6 pins timed, 33836 endpoints of hold, design worst setup 184.0 ps and hold 4.9 ps
    metal timing: shift FF: 6 of 6 pins timed, 33836 endpoints of hold, design worst setup 714.1 ps and hold 3.5 ps

The changed pins' slacks are given in the following table, in ps.

=================================  =============  ============  ============
Pin                                Setup, func    Hold, func    Hold, shift
                                   SS             FF            FF
=================================  =============  ============  ============
``spare_25_nand_slvt/A`` to the    +289.6         +4.9          +3.5
flop's D
``spare_25_nand_slvt/B``           +577.7         +50.5         +50.5
=================================  =============  ============  ============

The new path meets both reserves. The change loads the INVx1 that drives
the report handshake with the spare NAND 12.7 um away, and that took the
select unit's ``report_count_q[2]`` from the design's +47.0 ps to +16.8 ps,
still above the setup reserve. A released change would take the presented
report from a stronger driver. The input's hold (+3.5 ps in shift) is
0.5 ps over its reserve, since the port's minimum input delay is 0.

10 Layer RC
===========

The layer RC check on trial C gave a mean path-delay error of +1.59% and a
most optimistic path of 15.8 ps, against +1.18% and 19.3 ps on release
2.0. The most optimistic paths of both are single start registers: on
release 2.0 the factor's ``l21_shift_q[0]`` and the beam former's
``weighted_re_q[13]``, selects that fan out across their shifters
(19.3 and 17.5 ps), and on trial C the factor's ``q11_q[0]`` into the
diagonal sum's carry chain (15.8 ps). The mean error stays pessimistic and
the fit keeps the scale at 1.000. The check timed placement's single signal
value only, so it said nothing of the layer values, which were not
refitted.

11 Period Variable
==================

The constraints stop when the configuration's core period is missing or is
not in ps, and ``flow/config_period.py`` stops on a configuration without
mode tables, as these runs showed::

    $ env -u CORE_PERIOD_PS tclsh constraints/tomcod_csi.period.sdc
    CORE_PERIOD_PS is not set: the sign-off configuration's mode tables or the flow set the core period in ps
    $ CORE_PERIOD_PS=0.833 tclsh constraints/tomcod_csi.period.sdc
    CORE_PERIOD_PS = '0.833' is not a core period in ps (500 to 2000)
    $ python3 flow/config_period.py signoff/tomcod_csi.common.toml
    config_period: signoff/tomcod_csi.common.toml: no mode tables

Release 2.0's layout timed with the product's configuration on these
constraints gave release 2.0's +55.0 ps of setup and +12.5 ps of hold, so
the variable changed nothing at 909 ps. Both configurations' sdc checks
passed in run candidate 3.0.

12 Not Run
==========

The CTS-stage settings of section 4 were judged on the builder's own
estimate and not routed. Trial A's TT and FF crossing skews and trial B's
sign-off timing were not run.
