.. ============================================================================
.. power_3_0_1.rst : workload power split of releases 3.0 and 3.0.1
.. ============================================================================

====================
Power Split (3.0.1)
====================

1 Runs
======

Release 4.0 brings the workload power down by clock gating, so the power
that sign-off reports at TT was split into the groups that the gates act
on. ``flow/reports/power_split.py`` (``make power-split``, commit ac8f773)
reads a sign-off run's ``report.json``, ``power/instances.tsv``,
``power/clocks.log`` and ``activity/activity.tcl``, the platform's TT
Liberty of every cell and the stated macro power of the run's
configuration. It was run on the two runs in the following table, both on
the routed layout with DEF digest 4d24a027 and the bench's workload. The
short names in the first column are used in the tables below.

===========  ===============  ======  ========  =====================================================================
Short name   Configuration    Period  power_mw  Run
===========  ===============  ======  ========  =====================================================================
product 3.0  tomcod_csi       909 ps  74.321    release 3.0 candidate (product)
grade trial  tomcod_csi_1200  833 ps  79.753    3.0.1 power trial (grade, signoff --only power,ir on DEF 4d24a027)
3.0.1        both             both    both      candidate 3.0.1 (commit c178d60), both configurations
===========  ===============  ======  ========  =====================================================================

Every figure below comes from one of the run folders in the following
table. The grade trial ran with the grade's own design file of commit
4d56f68, and its power check passed 4 of 4 items.

===========  ==================================================================
Short name   Run folder
===========  ==================================================================
product 3.0  ``build/signoff/tomcod_csi`` of run candidate 3.0's clone
grade trial  the ``--out`` folder of run "3.0.1 power trial"
3.0.1        ``build/signoff/tomcod_csi_1200`` and ``build/signoff/tomcod_csi``
             of run candidate 3.0.1's clone
===========  ==================================================================

The command was the following, and it ended with ``PASS power_split: 2
run(s), every group sum within 0.5% of power_mw`` in about 15 s on one
core::

    python3 flow/reports/power_split.py PRODUCT_3_0_RUN GRADE_TRIAL_RUN --out FILE

On candidate 3.0.1's two run folders it passed in about 11 s.

2 Split
=======

Each fakeram's Liberty gives its ``clk`` pin one internal power group of
1.345 pJ rise and 1.345 pJ fall with no ``when`` condition, so the timer
charges 2.69 pJ per cycle whatever ``ce_in`` is. The macro clock pin group
is that energy times the pin's transitions, 2.959 mW per macro at 909 ps
and 3.229 mW at 833 ps. The rest of a macro's internal power (its
``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` pins), its read data
switching, its leakage and the stated ``power.macro_mw`` form the macro
stated group. Clock gates, and every cell that sign-off's clock survey
finds driving a clock, form the clock group. Flip-flops and the 38 scan
lockup latches form the sequential group. Leakage stays inside each group
and is also shown apart. The groups add up to ``power_mw`` within 0.001 mW
in both runs, and sign-off's own four classes, re-summed from the same
files, match its report to 0.001 mW.

The macro figures rest on the fakeram's typical-only Liberty and on the
specification's stated SRAM powers, so every figure that holds a macro is
an estimate.

3 Groups
========

The groups are given in the following table, in mW, beside the estimate of
release 3.0's product power at 909 ps in the Tomcod-CSI Architecture Plan,
section "Release 4.0: Power Recovery".

===============  =============  ===========  ===========  ===========  =============
Group            Estimate       Product 3.0  Grade trial  3.0.1 grade  3.0.1 product
===============  =============  ===========  ===========  ===========  =============
macro clock pin  26.60               26.634       29.064       29.064         26.634
macro stated     14.66               14.743       14.751       14.751         14.743
sequential       16.60               16.637       18.153       18.153         16.637
clock            7.00                 7.035        7.677        7.677          7.035
combinational    9.30                 9.271       10.108       10.108          9.271
sum              74.16               74.321       79.753       79.753         74.321
power_mw         74.32               74.321       79.753       79.753         74.321
leakage inside   1.16 (macros)        1.284        1.284        1.284          1.284
===============  =============  ===========  ===========  ===========  =============

The split confirms the estimate to within 0.09 mW in every group at
909 ps. The estimate's parts add up to 74.16 mW. About half of the
0.16 mW that they miss of 74.32 mW is the macros' access power and read
data switching (0.083 mW), which the estimate left out, and the rest is
the rounding of the other groups. Of the sequential group, 14.26 mW is flop clock pin
power, and the three lanes' 9,288 flops draw 11.42 mW of it. The clock
group is 6.85 mW of top-level tree and ``reg_clk`` delay buffers, 0.18 mW
of macro clock buffers and 0.004 mW for the two existing gates. The
combinational group holds 2.01 mW of repair buffers, and synthesis
flattened the logic out of every unit, so it is not split by unit. The
grade trial differs from the product only by its clock, and its macro
clock pin group is the product's times 909/833.

4 Macros
========

The macros are given in the following table, in mW, with the clock pin
power that each would save if it got a clock edge only in the cycles in
which ``ce_in`` is high (the ``ce_in`` duty times its clock pin power).
The duties are the bench's, so they are the same in both runs.

==========================  ================  ==========  ===========  ===========  ===========  ===========
Instance                    Cell              ce_in duty  Product 3.0  Product 3.0  Grade trial  Grade trial
                                                          clock pin    saving       clock pin    saving
==========================  ================  ==========  ===========  ===========  ===========  ===========
u_accumulator.u_macro       fakeram7_64x21         0.184        2.959        2.414        3.229        2.634
u_bank_a0.u_macro           fakeram7_128x64        0.281        2.959        2.127        3.229        2.322
u_bank_a1.u_macro           fakeram7_128x64        0.281        2.959        2.127        3.229        2.322
u_bank_b0.u_macro           fakeram7_128x64        0.281        2.959        2.127        3.229        2.322
u_bank_b1.u_macro           fakeram7_128x64        0.281        2.959        2.127        3.229        2.322
u_cov_a.u_macro             fakeram7_2048x39       0.562        2.959        1.298        3.229        1.416
u_cov_b.u_macro             fakeram7_2048x39       0.193        2.959        2.388        3.229        2.606
u_ingest.u_store_a.u_macro  fakeram_256x64         0.001        2.959        2.956        3.229        3.226
u_ingest.u_store_b.u_macro  fakeram_256x64         0.001        2.959        2.956        3.229        3.226
all nine                                                       26.634       20.522       29.064       22.394
==========================  ================  ==========  ===========  ===========  ===========  ===========

The banks (4.5 of 16 cycles) and the covariance stores (9.0 and 3.1 of 16)
are used as estimated. Two duties correct the estimate: the accumulator's
``ce_in`` is high in 2.9 of 16 cycles, not about 6, and the channel stores
are enabled in 0.1% of the cycles, not 1%. The saving of 20.52 mW at
909 ps lies at the top of the estimated 19 to 21 mW.

5 Flip-Flops
============

The flops are given by unit in the following table, with their clock pin
power in mW. An enable flop is one that synthesis mapped from a register
with an enable, and edges per cycle counts a flop's clock edges per
``core_clk`` cycle (0.984 in the lanes, whose shared gate is open in 98.4%
of the cycles). A flop's clock pin power is computed from its Liberty as
the timer does, with the tables read at 20 ps of clock slew. Between 10
and 40 ps the grade's total changes by at most 1.4%.

===================  =====  ======  ===========  ===========  ===========  ===========  ===========
Unit                 Flops  Enable  Edges per    Product 3.0  Product 3.0  Grade trial  Grade trial
                                    cycle        clock pin    enable       clock pin    enable
===================  =====  ======  ===========  ===========  ===========  ===========  ===========
g_lane[0..2]          9288    7104        0.984       11.417        8.565       12.458        9.346
u_projection          5401    2435        0.012        0.083        0.037        0.090        0.041
u_ingest               440     273        1.000        0.578        0.355        0.630        0.388
u_select               325     314        1.000        0.422        0.408        0.461        0.445
u_sequencer            237     192        1.000        0.298        0.240        0.326        0.262
u_bank_a0..b1          552     256        1.000        0.686        0.312        0.749        0.341
u_cov_a, u_cov_b       162      56        1.000        0.205        0.070        0.224        0.076
u_accumulator           51      21        1.000        0.063        0.026        0.069        0.028
u_regs                 112     108        0.500        0.078        0.076        0.085        0.082
reset synchronizers      4       0        0.750        0.006        0.000        0.006        0.000
spares                 310       0        0.968        0.425        0.000        0.464        0.000
all flops            16882   10759        0.671       14.262       10.089       15.563       11.010
===================  =====  ======  ===========  ===========  ===========  ===========  ===========

The lanes' largest enable registers are the beam captures
(``captured_beam`` and ``stage1_beam``, 1,536 flops each over the three
lanes, 1.836 mW each at 909 ps), whose busiest bit changes in 3.3% of the
cycles, and ``schur_acc`` (576 flops, 0.693 mW, 9.3%). The spare flops sit
on ``core_clk`` leaves and draw 0.43 mW, which no gate can take away
without a change of the base layers.

6 Levers
========

Each lever can give at most the figure in the following table, in mW,
before the power of the gates that it adds. A group gate that opens in k
of 16 cycles keeps k/16 of its flops' clock pin power, and the clock tree
below a gate saves power in proportion, which is not split here.

=====================  ===========  ===========  =========================================
Lever                  Product 3.0  Grade trial  Basis
=====================  ===========  ===========  =========================================
Macro clock gates           20.522       22.394  clock pin power outside the ce_in cycles
Lane group gates             8.565        9.346  every lane enable flop's clock pin power
u_ingest gates               0.355        0.388  every enable flop's clock pin power
u_select gates               0.408        0.445  every enable flop's clock pin power
u_sequencer gates            0.240        0.262  every enable flop's clock pin power
=====================  ===========  ===========  =========================================

The product's target of 56.0 mW needs 18.32 mW, and the grade's 60.0 mW
needs 19.75 mW. The macro clock gates can give at most 20.52 and 22.39 mW,
so alone they meet the targets only if they keep 89% and 88% of their
bound after the gates' own power and the wrapper registers that load in
every cycle. The existing lane gate (ICGx2) draws 3.3 uW at 833 ps, so
nine macro gates cost about 0.03 mW. The lane group gates give the margin,
up to 8.57 mW at 909 ps. Outside the lanes, ingest (0.36 mW) and select
(0.41 mW) pass the 0.3 mW that a free-running register group must give to
be gated, and the sequencer (0.24 mW) does not.

7 Limits of the Split
=====================

The candidate 3.0.1 columns come from the script on that run's two
folders. Its groups, units and macros are those of the product 3.0 and
grade trial runs to the last digit printed, as the layout and the
workload are the same. The lanes'
enable registers were not traced to their load cycles, so the lane lever
is a bound, with only the busiest bit's output changes as a lower bound on
how often a register loads. The clock tree's power was not split by the
registers below each branch, and the power of new gates and of glitches
(the activity comes from a run without cell delays) is not in the figures.

The script was seen to fail on ``tests/cases/checks/power_split_bad``
(line 4 of its ``instances.tsv`` cut short) and passes on the same folder
with the line whole. On copies of that folder it also failed on a missing
``activity.tcl``, on a cell that no Liberty or cell LEF knows, on a
``power_mw`` raised by 1 mW (groups 19.48% under) and on an activity line
without its duty. Those copies were not kept.
