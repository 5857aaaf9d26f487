.. ============================================================================
.. base_4_0.rst : release 4.0 trials, clock gating
.. ============================================================================

=======================
Release 4.0 Trials
=======================

1 Runs
======

Release 4.0 brings the workload power down by clock gates in the SRAM
wrappers and over the lanes' enable registers, with release 3.0.1's
function. The runs of this record are listed in the following table. They
ran on working trees of the commits given, each in a build folder of its
own, at the grade's periods. "Sign-off part" runs are ``signoff run
--only`` with their own ``--out``, and none of them is a whole sign-off.

====================  =========  ===============================================================
Run                   Commit     What ran
====================  =========  ===============================================================
power 3.0.1           e8ba594    ``flow/reports/power_split.py`` on run candidate 3.0.1 (both
                                 configurations), ``runs/power_3_0_1.rst``
mutants 4.0a          b262a9c    ``--only design,bench,coverage,mutants``, grade, RTL A: group
                                 gates under the lane clock
mutants 4.0b          8ef9eff    The same on RTL B: group gates on the free clock
mutants 4.0c          9feafd0    The same on RTL C: RTL B with select's three group gates
4.0 t1                4b9f4fc    Flow to the clock tree stage, RTL A, wrapper gate and macro
                                 buffer taken off and hung from the climbed net
4.0 t1b, t1c          n/c        As t1, with the gate beside the macro and sized, then with the
                                 nearest net at the wanted arrival and its driver resized
4.0 m                 n/c        As t1c on the wrapper gates alone (lanes as release 3.0)
4.0 t2                8ef9eff    As t1c on RTL B
4.0 t3                9b27277    Flow to GDS, RTL B, wrapper gates balanced by the tree
                                 builder; ``--only power,slack,clocks`` (grade), ``--only
                                 power,ir,slack`` (product), own clock-tree check
4.0 t4                84d0e4e    As t3 with the reg_clk lead measured on t3 (5.2 ps)
4.0 t5                c2f424b    As t4 on RTL C
4.0 trial sign-off    62f3835    ``make signoff THREADS=4`` on a clean clone (t5's flow inputs),
                                 without ``--record``
4.0 trial stages      62f3835    ``make eco``, ``make boundary`` for each configuration, ``make
                                 eco-src eco-synth metal metal-timing`` with the empty change and
                                 ``make metal-correlate``, in the trial sign-off's clone
4.0 crossings         b83515b    ``make crossing-pairs`` on the candidate's layout (DEF 220e7465),
                                 in its clone with this report added; it failed as it should on the
                                 unrouted placement (``LAYOUT=3_place``)
====================  =========  ===============================================================

2 Power Split Before the Gates
==============================

The power split of run candidate 3.0.1 (``runs/power_3_0_1.rst``) confirmed
release 3.0's breakdown within 0.09 mW per group and set what each lever
could give at most: the macro clock gates 22.39 mW of the grade's 29.06 mW
of macro clock pin power (20.52 of 26.63 in the product), the lane group
gates 9.35 / 8.57 mW, ingest 0.39 / 0.36 mW and select 0.45 / 0.41 mW. The
grade needed 19.75 mW off its 79.75 mW and the product 18.32 mW off its
74.32 mW. Two of the plan's access duties were high: the accumulator is
enabled in 2.9 of 16 cycles and the channel stores in 0.1% of the cycles.

3 Mutants on the Gated RTL
==========================

The mutant check ran on the gated RTL before any layout work. The draw
follows the RTL, so each RTL gave a new draw, as listed in the following
table.

============  ==================================  ===========  ===========  ==================================
Run           RTL                                 All          Control      Survivors (all)
============  ==================================  ===========  ===========  ==================================
mutants 4.0a  A: group gates under the lane       25 of 30,    19 of 20     1 (new), 16, 19 (projection gate
              clock                               FAIL                      enable), 22, 24
mutants 4.0b  B: group gates on the free clock,   26 of 30,    19 of 20     1 (new), 16, 22, 24
              lane enable in theirs               pass
mutants 4.0c  C: B with select's group gates      26 of 30,    19 of 20     1, 17 (16 of 4.0b), 22, 24
                                                  pass
============  ==================================  ===========  ===========  ==================================

RTL B was made for the clock tree (section 4), before its mutant run: a
group gate under the lane gate put two gates on the way to 6,432 flops.
Its draw no longer holds the projection gate's enable (release 3.0's
survivor 18), and it holds a mutant of a group gate's clock pin stuck at
0, which the bench catches. Survivor 1, lane 2's ``stage2_s2_exponent``
bit 4 stuck at 1, is new in both draws. It is a bench weakness, not an
effect of the gates: the exponent's bit 4 is 0 only for values of 0 to 7,
which no rank-2 item of the cases reaches (all lie within -9 to -3), and a
point A with signal on port 0 alone at about 60 dB changes a report
(testbench notes, section 6). The bench is locked, so it stays listed.
The mutant checks of RTL B and C pass the 85% bar with no margin, as
release 3.0's did. In RTL C's draw three more were proved equivalent,
among them a group gate's test input inverted.

4 Clock Stage
=============

Release 3.0's clock stage takes each macro clock pin off its net before
the tree and hangs a buffer, climbed and sized to the mean register
arrival, from the tree afterwards. With the wrapper's gate the macro pin
is behind the gate, so the first trials took the gate's clock pin off
instead and hung the buffer before it. The trials are given in the
following table, with the clock tree stage's own figures (placement
estimate, SS).

=======  =====  ==============================================  ======  =========  =================
Trial    RTL    Macro clocks                                    Mean    Latest     Macro pins from
                                                                (ps)    pin (ps)   the mean (ps)
=======  =====  ==============================================  ======  =========  =================
t1       A      Gate (ICGx1 as synthesized, where placement     321.3   540.7      -1.1 to +108.9
                left it) and buffer off, climbed from the
                nearest leaf, up to the root net
t1b      A      Gate beside the macro pin, sized ICGx2 to x5,   321.3   359.5      -1.6 to +4.1
                buffer and gate sized, root net excluded
t1c      A      As t1b, from the nearest net within 8 ps of     321.3   349.0      -3.5 to +6.1
                the wanted arrival, loaded drivers resized
m        wrap.  As t1c, lanes without group gates               296.9   338.8      -1.1 to +40.1
t2       B      As t1c                                          317.4   358.2      -0.5 to +40.8
t3       B      Gates left on the tree for the builder          314.5   323.2      -2.1 to +8.7
=======  =====  ==============================================  ======  =========  =================

Behind a gate the macro needs a net two or three levels above the leaves,
and those nets span large parts of the core. Trial t1 let the climb reach
the root net with a long wire and an ICGx1 driving the macro pin, which
delayed every register (latest pin 540.7 ps). In t1b the buffers' wires
on two upper nets raised their slews to 81 and 53 ps and held the
sequencer's leaves late (359.5 ps). Resizing the loaded drivers in t1c
gained 20 ps but not the bound of 335 ps. Trial m showed that the group
gates were not the main cause: with the wrapper gates alone the mean rose
by 16 ps over release 3.0's 280.5 ps and the macros still stood up to 40
ps late.

In t3 the wrapper gates stay on the net for the tree builder, which
balances a gate with the time behind it and sizes it for its load
(seven ICGx8DC gates drive their macro pins, and on two macros a BUFx16f
follows the gate). The macro pins landed -2.1 to +8.7 ps from the mean and the latest
pin at 323.2 ps, under the bound. This replaces the design review's fix
of case J2. The gate's delay is inside the tree's latency, so the macro
inputs' hold and the insertion bound see it as they see any branch.

5 Trial Layouts
===============

Trials t3 and t4 went to GDS. Their sign-off parts (``--only``, each with
its own ``--out``) and the own clock-tree check gave the figures in the
following table, beside run candidate 3.0.1. Trial t4 differs from t3 only
by the reg_clk lead (section 6).

============================  ===============  ===============  ===============  =======================
Figure                        3.0.1 grade      t3 grade         t4 grade         t3 product (909 ps)
============================  ===============  ===============  ===============  =======================
Workload power at TT          79.75 mW         47.99 mW         47.89 mW         45.21 mW (74.32 in
                                                                                 3.0.1)
Macros (clock pin + stated)   43.81 mW         21.43 mW         21.43 mW         20.87 mW
Sequential cells              18.15 mW         11.62 mW         11.57 mW         10.66 mW
Clock network                 7.68 mW          4.92 mW          4.92 mW          4.51 mW
Combinational cells           10.11 mW         10.01 mW         9.97 mW          9.18 mW
Leakage                       1.28 mW          1.28 mW          1.28 mW          1.28 mW
Static drop VDD / VSS         1.59 / 1.21%     not run          1.10 / 1.09%     1.02 / 1.01%
Setup, worst (SS)             +47.0 ps         +44.2 ps         +43.4 ps         +120.2 ps
Hold, worst, each mode (FF)   +12.6 ps         +10.0 ps         +9.4 ps          +10.0 ps
core_clk insertion (own, SS)  289.9 ps         319.1 ps         319.1 ps         as t3 grade
Skew (own / sign-off)         30.7 / 29.7 ps   18.1 / 40.1 ps   18.5 / 46.8 ps   as t3 grade
Crossing skew SS / TT / FF    19.5 / 19.2 /    19.6 / 19.2 /    15.5 / 12.6 /    as t3 grade
(own, limit 20 ps)            19.7 ps          20.4 ps (FAIL)   14.8 ps
============================  ===============  ===============  ===============  =======================

The gates took the grade's power from 79.75 to 47.89 mW (target 60.0 mW)
and the product's from 74.32 to 45.21 mW on t3 (target 56.0 mW). The
macros' clock pin power fell from 29.06 to 6.67 mW in the grade, and each
macro's clock pin power now equals its ``ce_in`` duty times its ungated
figure (bank 0.908 of 3.229 mW at a duty of 0.281, covariance store A
1.813 at 0.562, the channel stores 0.003 at 0.001), so no wrapper holds
``ce_q`` (design review case J3). The lanes' flops take 0.436 clock edges
per cycle against 0.984 before. The product's t4 parts were not run.

Trial t5 is t4 with select's group gates (RTL C), the RTL of the
checkout after this record. Its figures are given in the following table.

============================  =========================  =========================
Figure                        t5 grade (833 ps)          t5 product (909 ps)
============================  =========================  =========================
Workload power at TT          47.75 mW (target 60.0)     45.00 mW (target 56.0)
Macros / sequential / clock   21.43 / 11.10 / 4.95 /     20.87 / 10.18 / 4.54 /
/ combinational / leakage     10.26 / 1.29 mW            9.42 / 1.29 mW
Static drop VDD / VSS         1.04 / 1.07%               0.95 / 0.99%
Setup, worst (SS)             +46.0 ps                   +122.0 ps
Hold, worst, each mode (FF)   +10.4 ps                   +10.4 ps
core_clk insertion (own, SS)  316.1 ps (bound 330)       as the grade
Skew (own / sign-off)         24.1 / 46.9 ps             as the grade
Crossing skew SS / TT / FF    16.9 / 10.3 / 9.5 ps       as the grade
(own, limit 20 ps)
SLVT share (own)              6.45%                      as the grade
Utilization, start / final    52.69% / 56.26%            as the grade
Spares, farthest cell         26.0 um (SLVT gates 26.0,  as the grade
                              flops 25.7, reg_clk 20.2)
============================  =========================  =========================

The grade's power of t5 is 0.14 mW under t4's, against the 0.42 mW that
select's enable duties promised. The two layouts were placed apart, so
the difference is not select's gates alone. The crossing skew's reserve
at SS is 3.1 ps.

A whole sign-off of t5's files ran on a clean clone of commit 62f3835
beside the lock, with ``make signoff THREADS=4`` and an empty HOME, and
without ``--record`` (run "4.0 trial sign-off"). The flow rebuilt t5's
layout (DEF 220e7465). Every check passed in both configurations but the
record check, which compares the figures with release 3.0.1's record::

    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 15454, recorded as 14859 (within 297)
            fail power_mw: 47.753, recorded as 79.753 (within 1.6)
            fail wire_length_um: 5.5484e+05, recorded as 5.3267e+05 (within 1.07e+04)
    SIGNOFF FAIL tomcod_csi_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tomcod_csi (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are t5's: power 47.75 and 45.00 mW, setup +46.0 and +122.0
ps, hold +10.4 ps, IR drop 1.07% and 0.99%, mutants 26 of 30 and 19 of 20
in both, the rtl check with 2,047 of 50,415 compare points on random
cycles (lane accumulators), placed instances 119,264 (3.0.1: 111,345) and
98,023 synthesized cells. The stage-margin check passed (setup 46.0 ps,
worst drift -3.5 ps at detailed route), and so did the views check (61 of
61) and the own clock-tree, SLVT, utilization and layer RC checks (mean
path-delay error +1.45%, most optimistic path 13.4 ps). The scan shift and
spare checks passed too, so the project's own checks passed 8 of 8, and
``make signoff`` ended with an error for the record check alone. A candidate run with ``--record``
writes release 4.0's figures, after which the record check compares
with them.

6 reg_clk Lead
==============

Trial t3 was built with release 3.0's reg_clk lead of 14.1 ps. Its crossing
registers' mean arrivals, by ``flow/reports/crossing_drift.tcl``, are given
in the following table.

================================  ============  ============  ======
Crossing registers (t3)           Tree stage    Routed        Drift
================================  ============  ============  ======
core_clk side, 122 pins, mean     312.6 ps      308.5 ps      -4.1
reg_clk side, 110 pins, mean      301.8 ps      302.9 ps      +1.1
================================  ============  ============  ======

reg_clk drifted 5.2 ps later against core_clk, so the flow's reg_clk lead became
5.2 ps. Every corner's worst crossing of t3 was negative (the reg_clk
side early): a scan lockup latch on reg_clk to a lane 0 register at SS,
TT and FF, with functional crossings from -18.2 to +13.0 ps at FF. With
the reg_clk lead of 5.2 ps reg_clk came 8.6 ps later at SS, and the crossing
skews of t4 are 15.5, 12.6 and 14.8 ps, at least 4.5 ps inside the limit.
Of the 158 crossings, 88 start or end at a scan lockup latch, which is a
path of mode shift alone; the own check counts them as the flow's
constraints time them.

The crossing pairs of release 4.0's layout (DEF 220e7465) were listed at
SS, TT and FF by ``make crossing-pairs``
(``flow/reports/crossing_pairs.tcl``) in the candidate's clone, with the
own clock-tree check's SPEF and arrivals, after the release runs (run "4.0
crossings"). Of the 126 pairs, 56 start at a scan lockup latch and 70 are
functional. The spread of each group is given in the following table, in
ps.

==================================  ==============  ==============  ==============
Pairs                               SS              TT              FF
==================================  ==============  ==============  ==============
56 from a lockup latch              -16.9 to +3.1   -10.3 to +0.7   -9.5 to +1.7
70 functional                       -5.1 to +3.9    -5.7 to +4.4    -6.4 to +4.8
==================================  ==============  ==============  ==============

Every lockup pair starts at the latch. The latches' clock pins arrive at
292.0 to 308.3 ps at SS, while the ``core_clk`` registers that launch the
functional crossings arrive at 309.3 to 312.9 ps. The core-side spread that sets the 3.1 ps reserve is
therefore the lockup latches' early arrivals, on paths of mode shift
alone, and the functional crossings keep at least 14.9 ps under the 20
ps limit. The clock stage does not balance the latches with the crossing
registers, and no flow step of this release bounds them.

7 Stages and Tables on the Trial Sign-Off
=========================================

The ECO and metal stages, the boundary tables and the clock gate checks
were run on the layout of run "4.0 trial sign-off" (DEF 220e7465) in its
clone, after the sign-off runs had ended (run "4.0 trial stages" of the
run table, four threads). The flow inputs of that clone are those of the
candidate, which rebuilt the same DEF.

``make eco`` read the grade's sign-off run with its targets of 0 ps,
listed no endpoint and changed nothing. The ECO's DEF and netlist equal
the routed layout's byte for byte (DEF 220e7465, netlist 08cf29b5)::

    eco_endpoints: 6 tables, 0 setup and 0 hold endpoints under the targets (0 / 0 ps)
    eco: sign-off lists no endpoint under the targets; nothing is changed

The metal stage took the empty change (``tests/cases/metal_none.eco``) on
the copy written with ``tests/cases/eco_none.patch`` at the grade's
configuration, and ``make metal-correlate`` compared its timing with the
grade's sign-off run. The stage's most optimistic endpoint is +1.28 ps in
setup and +0.24 ps in hold (release 3.0: +1.55 and +0.94 ps), inside the
metal stage's reserves of 7 and 3 ps, so the reserves stand::

    metal_correlate: setup pins: 67554 endpoints, mean error -0.13 ps, largest error 16.47 ps, most optimistic +1.28 ps
    metal_correlate: hold pins: 67550 endpoints, mean error -0.28 ps, largest error 15.23 ps, most optimistic +0.24 ps

Port endpoints are timed by the stage against a mean clock arrival and by
sign-off against each port's own, and their errors (most optimistic -1.27
ps setup and -5.53 ps hold) are all pessimistic.

The boundary tables (``make boundary`` with SIGNOFF_READ set to each
configuration) are given in the integration notes, section 4. Against
release 3.0's layout at 833 ps, the channel input setup rose from +68.6 to
+73.8 ps and the report input setup from +50.9 to +64.7 ps, while the
channel output setup fell from +112.0 to +92.2 ps, the report output setup
from +107.4 to +85.4 ps and the channel input hold from +21.9 to +13.9 ps.
Every figure is positive in both configurations.

Each of the 35 clock gates (9 wrapper gates, 21 lane group gates, 3 of
select, the projection and lane gates) has a setup and a hold check at its
enable in sign-off's timing runs, in mode func and in mode shift, at SS and
FF, in both configurations. The worst figures are given in the following
table, in ps.

============================  ==============  ==============  ===============================
Gate check                    Grade, 833 ps   Product,        Worst gate
                                              909 ps
============================  ==============  ==============  ===============================
Setup, func, SS               +146.3          +222.3          Lane 0 result gate
Hold, func, FF                +71.3           +71.3           Accumulator wrapper gate
Setup, shift, SS              +9,313.3        +9,313.3        Lane 0 result gate
Hold, shift, FF               +71.3           +71.3           Accumulator wrapper gate
============================  ==============  ==============  ===============================

The global route of trial t5, which this record gave earlier as leaving 4
tracks of overflow, left none. That count is the router's before its
extra iterations, and its final congestion report gives no overflow on
any layer, as release 3.0.1's did after 6 tracks on 5 edges at the same
point. The tightest area is 2.3 um square at (68.4, 3.4) um by the south
edge, at 119% of what detailed routing can fill, with 1.2% of the die
over 100% (3.0.1: 0.9%). Detailed routing ended with no violation.

8 Open
======

- The release runs (candidate, bars and second record) are recorded in
  ``runs/release_4_0.rst``.
- Ingest and select: the power split of t3 gives 0.59 and 0.45 mW of
  enable flops' clock pin power at the grade, over the 0.3 mW floor.
  Select's registers went on three group gates (RTL C, trial t5). Of
  ingest's 0.59 mW, 0.38 mW is the channel stores' wrapper registers and
  its own enable flops take 0.21 mW, under the floor, and every wide
  enable of ingest follows ``ch_valid`` in the same cycle, whose setup
  slack (+62.7 ps on t3) would not carry a gate enable's setup, so ingest
  stays on the free clock.
- Hold at FF fell from +12.6 to +10.4 ps (t5), still above the 5 ps floor.
- The crossing skew's reserve is 3.1 ps at SS. It comes from the measured
  reg_clk lead alone. The spread that sets it is the scan lockup latches' early
  clock arrivals (section 6), and no flow step bounds it.
- No lane was given a compact region. The clock network's power fell from
  7.68 to 4.95 mW with the gates, and the tree power of each lane was not
  measured.
- Placed instances rose from 111,345 to 119,264 (the listed miss grows).
- Mutant 1 of the final draw is a new survivor that the locked bench
  cannot answer. It is listed in ``signoff/pending``, and the draw meets
  its 85% bar at 26 of 30 with no margin.
