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

================  =========  ===============================================================
Run               Commit     What ran
================  =========  ===============================================================
power 3.0.1       e8ba594    ``flow/reports/power_split.py`` on run candidate 3.0.1 (both
                             configurations), ``runs/power_3_0_1.rst``
mutants 4.0a      b262a9c    ``--only design,bench,coverage,mutants``, grade, RTL A: group
                             gates under the lane clock
mutants 4.0b      8ef9eff    The same on RTL B: group gates on the free clock
mutants 4.0c      9feafd0    The same on RTL C: RTL B with select's three group gates
4.0 t1            4b9f4fc    Flow to the clock tree stage, RTL A, wrapper gate and macro
                             buffer taken off and hung from the climbed net
4.0 t1b, t1c      n/c        As t1, with the gate beside the macro and sized, then with the
                             nearest net at the wanted arrival and its driver resized
4.0 m             n/c        As t1c on the wrapper gates alone (lanes as release 3.0)
4.0 t2            8ef9eff    As t1c on RTL B
4.0 t3            9b27277    Flow to GDS, RTL B, wrapper gates balanced by the tree
                             builder; ``--only power,slack,clocks`` (grade), ``--only
                             power,ir,slack`` (product), own clock-tree check
4.0 t4            84d0e4e    As t3 with the reg_clk lead measured on t3 (5.2 ps)
4.0 t5            c2f424b    As t4 on RTL C
4.0 trial         62f3835    ``make signoff THREADS=4`` on a clean clone (t5's flow inputs),
sign-off                     without ``--record``
================  =========  ===============================================================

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

Trial t3 was built with release 3.0's lead of 14.1 ps. Its crossing
registers' mean arrivals, by ``flow/reports/crossing_drift.tcl``, are given
in the following table.

================================  ============  ============  ======
Crossing registers (t3)           Tree stage    Routed        Drift
================================  ============  ============  ======
core_clk side, 122 pins, mean     312.6 ps      308.5 ps      -4.1
reg_clk side, 110 pins, mean      301.8 ps      302.9 ps      +1.1
================================  ============  ============  ======

reg_clk drifted 5.2 ps later against core_clk, so the flow's lead became
5.2 ps. Every corner's worst crossing of t3 was negative (the reg_clk
side early): a scan lockup latch on reg_clk to a lane 0 register at SS,
TT and FF, with functional crossings from -18.2 to +13.0 ps at FF. With
the lead of 5.2 ps reg_clk came 8.6 ps later at SS, and the crossing
skews of t4 are 15.5, 12.6 and 14.8 ps, at least 4.5 ps inside the limit.
Of the 158 crossings, 88 start or end at a scan lockup latch, which is a
path of mode shift alone; the own check counts them as the flow's
constraints time them.

7 Open
======

- The release order (the candidate with ``--record``, the release commit
  and the release runs) has not started.
- Ingest and select: the power split of t3 gives 0.59 and 0.45 mW of
  enable flops' clock pin power at the grade, over the 0.3 mW floor.
  Select's registers went on three group gates (RTL C, trial t5). Of
  ingest's 0.59 mW, 0.38 mW is the channel stores' wrapper registers and
  its own enable flops take 0.21 mW, under the floor, and every wide
  enable of ingest follows ``ch_valid`` in the same cycle, whose setup
  slack (+62.7 ps on t3) would not carry a gate enable's setup, so ingest
  stays on the free clock.
- Hold at FF fell from +12.6 to +10.4 ps (t5), still above the 5 ps floor.
- Trial t5's global route left 4 tracks of overflow on 4 gcell edges (3.0.1:
  none), and its detailed route ended with no violation. The cause was not
  traced.
- Placed instances rose from 111,345 to 119,264 (the listed miss grows).
- The mutant draw on the final RTL decides the release: a new survivor
  drawn fails the 85% bar in both bins.
