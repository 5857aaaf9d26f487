.. ============================================================================
.. release.rst : release 1.0 sign-off run and closure record
.. ============================================================================

=====================
Release 1.0 Run
=====================

1 Run
=====

Commit 951261f was cloned into an empty folder of the project's workspace,
where the specification's lock is at hand, with ``build/`` an empty folder,
and ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran there with an empty
HOME (run "release"). It rebuilt the set-up, synthesis, layout, GDS and the
hand-off views, ran the whole sign-off command with ``--record``, then the
stage margin check and the project's checks. The make run took 81 minutes
(06:13 to 07:34 UTC on 2026-12-24) and exited with status 2, from the
utilization check alone. The layout is byte-identical (same DEF hash,
472d3a3c) to pass 6 of ``third_pass.rst``, built from the same flow inputs.
Afterwards ``signoff run signoff/tomcod_csi.toml -j 4 --release --out
build/signoff_release`` ran in the same checkout (run "release bars").

An earlier run of the same kind, on another machine and in a clone without
the lock beside it, had given the same layout hash and figures, with the
lock check not applicable. That machine was replaced before its release
bars run and its scan shift check had ended, so both were run again here.
Commits after 951261f change documents and records, add the ECO stage's
make target and a variable of the sign-off configuration that defaults to
the release layout, rename a comment heading in ``csi_lane.sv`` and in
``view_sdc.py``, and share repeated code of the picture and closure table
scripts. The synthesized netlist with the renamed comment is byte-identical
to the release run's, and the pictures and closure tables redrawn by the
changed scripts are byte-identical to the committed ones.

The verdict lines of the recording run were::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and those of the release bars run (its own folder, 38 minutes)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomcod_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is frozen, the kit has no antenna rules, no view is listed as
rebuilt, no block is hardened below this one and no fault is planted.
``runs/signoff.csv`` is the one that the recording run wrote, and equals
that of the earlier run.

2 Figures
=========

The main figures of the run are given in the following table, beside those
of run pass2 (commit 4d510b5).

===============================  ================  ================
Figure                           Pass2             Release
===============================  ================  ================
Setup slack, func SS             +19.0 ps          +30.0 ps
Hold slack, worst (FF)           +9.1 ps           +12.2 ps
Clock latency, sign-off          277 ps            284.8 ps
Clock skew, sign-off             34.0 ps           44.8 ps
Port skew                        19.8 ps           18.8 ps
Insertion core_clk / reg_clk     308.7 / 282.1 ps  312.5 / 296.4 ps
Skew, own check (SS)             29.5 ps           35.3 ps
Static IR drop                   1.47%             1.47%
Workload power (TT)              72.5 mW           72.0 mW
Synthesized cells                96,017            93,891
Placed cells                     103,373           102,491
Utilization, start / placed      51.51% / 53.05%   51.29% / 53.18%
Layer RC mean / most optimistic  -0.23% / 43.2 ps  +1.63% / 13.5 ps
Placement drift / margin         49.1 / 40 ps      48.2 / 55 ps
Mutants all / control            25 / 19 of 30/20  26 / 19 of 30/20
Router and DRC violations        0 / 0             0 / 0
===============================  ================  ================

The stage margin check and the project's own checks gave the following
lines::

    PASS stage_margins: sign-off setup slack 30.0 ps; worst stage drt, drift -6.2 ps against 0 ps margin
    XCHECK PASS
    PASS clock_tree: insertion core_clk 312.5 ps (limit 350), reg_clk 296.4 ps (limit 420), skew 35.3 ps, crossing skew 18.6 ps (limit 80)
    PASS slvt_share: SLVT 0.00% of 102500 instances (limit 28%)
    FAIL utilization: starting utilization 51.29% against the 53% target (within 1 point), final 53.18%
    PASS layer_rc: set-up values on 2000 endpoints, placement estimate: mean path-delay error +1.63% (limit 3%), most optimistic path 13.5 ps (limit 25), most pessimistic 46.5 ps; fitted scale 0.900
    PASS scan_shift: 16 chains, 16571 flops, lengths 1035 to 1036, each flushed with length and inversion as traced
    checks: 5 passed, 1 failed

The hand-off views were built and checked before the sign-off run::

    PASS views: 61 of 61 checks pass

The utilization miss stays in ``signoff/pending``. No violation was left at
sign-off, so the ECO stage (``flow/tomcod_csi/eco.tcl``) was not needed; its
first run, on this database, is recorded in ``eco_trial.rst``.

3 Worst Paths
=============

``make closure-paths`` timed the run's database again with its own
parasitics and wrote ``release_paths.rst``, which holds the full tables. The ten worst setup paths at SS (func) are given in the
following table with the stage that limits each. No macro read, macro input,
broadcast, crossing or port path is among them.

====  =====  =============  ====================================  ========================================
Rank  Slack  Group          Path                                  Limiting stage
====  =====  =============  ====================================  ========================================
1     30.0   other          token_q[5] to point 0 Gram            27 cells from the token register
                            product_cross_q[3][18]                (SDFHx4, 69.7 ps) through the
                                                                  operand select into the multiplier
2, 3  30.1,  lane internal  lane 2 det_b[21] to det_multiplier    FAx1 carry chain of the high partial
      30.8                  high[25], high[24]                    product (93.4 ps per sum)
4     31.0   other          token_q[5] to product_cross_q[3][16]  As rank 1
5     32.9   lane internal  lane 1 schur_b[4] to                  Carry chain of the low partial
                            schur_multiplier low[18]              product, 12% wire
6     34.1   other          token_q[4] to product_real_q[3][15]   As rank 1, FAx1 80.6 ps
7     34.2   lane internal  lane 1 det_a[2] to det_multiplier     SDFHx3 launch (118.6 ps) into the
                            low[19]                               carry chain
8     35.4   other          point 0 product_real_q[2][3] to       Gram accumulation adder, 24 cells
                            gram_im[14]
9     35.6   other          point 0 product_imag_q[0][0] to       As rank 8, FAx1 102.0 ps
                            gram_re[16]
10    36.1   other          token_q[8] to point 0 det_multiplier  Factor multiplier partial product
                            partial[0][18]
====  =====  =============  ====================================  ========================================

Every one of them is a multiplier or adder cone inside projection or a
lane, and wire is 1 to 12% of its delay. Margin would come next from
freeing SLVT cells on these cones (0% is used of the 28% allowed), then
from a carry-save map of the partial products in synthesis. Neither was
needed for the targets.

The five worst hold paths at FF are the same in func and shift: scan
links from one register to the next (lane 1's log2 result to result and to
s11, lane 0's Schur accumulator, point 0's factor delay line and covariance
store B's write data register), at +12.2 to +13.2 ps. Each is a single
register-to-register hop, limited by the 15 ps hold margin at which global
route's repair stopped, less 2 to 3 ps of drift. The broadcast paths from
the wrappers to the lanes have +475.5 ps setup at SS and +16.8 ps hold at FF
(+32.2 ps on a data input), from covariance store A to lane 0.
