.. ============================================================================
.. release_1_1.rst : release 1.1 sign-off run and closure record
.. ============================================================================

=====================
Release 1.1 Run
=====================

1 Runs
======

Release candidate (run "rc 1.1"). Commit c468579 was cloned into an empty
folder of the project's workspace, beside the specification's lock, with
``build/`` an empty folder, and ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` ran there with an empty HOME (16:15 to 17:25 UTC
on 2026-12-24). Its sign-off ended::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

but the project's scan shift check counted the 189 spare flops as scan
flops left out of the chains and failed (``FAIL scan_shift: the chains hold
16571 of 16760 scan flops``). Its release bars run was stopped. The check
was corrected (commit 426a8ac): it counts the spare flops apart and fails
if one has its SI off its cluster's tie net, which it did on a copy of the
candidate's final netlist with one spare flop's SI moved to a logic net::

    FAIL scan_shift: 1 spare flops have SI off their tie net, such as spare_00_flop_a

The candidate's ``runs/signoff.csv`` was committed (commit 7c02e8a).

Release (run "release 1.1"). Commit e4f7eb3, which adds the check's
correction, the candidate's figures and documents to c468579 and changes
no input of the flow, was cloned twice the same way. In the first clone
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` rebuilt everything and ran
the whole sign-off with ``--record``, the stage margin check and the
project's checks (17:59 to 19:31 UTC, with the other clone beside it; make
exited with status 2, from the utilization check alone). In the second clone ``make final
THREADS=4`` rebuilt the layout and ``signoff run signoff/tomcod_csi.toml -j
4 --release --out build/signoff_release`` ran the release bars against the
committed ``runs/signoff.csv`` (18:05 to 18:54 UTC, after the layout). The two clones ran side
by side, to land within the session; both built the same layout
(DEF md5 5ea01be5, the candidate's and run grt40's), and the figures that
the recording run wrote are byte-identical to the committed ones.

The verdict lines of the recording run were::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and those of the release bars run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomcod_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is frozen, the kit has no antenna rules, no view is listed as
rebuilt, no block is hardened below this one and no fault is planted.

2 Figures
=========

The main figures of the run are given in the following table, beside those
of release 1.0 (commit 951261f).

===============================  ================  ================
Figure                           Release 1.0       Release 1.1
===============================  ================  ================
Setup slack, func SS             +30.0 ps          +41.3 ps
Hold slack, worst                +12.2 ps (FF)     +1.8 ps (shift FF)
Hold slack, func FF              +12.2 ps          +8.3 ps
Clock latency, sign-off          284.8 ps          292.6 ps
Clock skew, sign-off             44.8 ps           63.2 ps
Port skew                        18.8 ps           24.5 ps
Insertion core_clk / reg_clk     312.5 / 296.4 ps  294.8 / 304.6 ps
Skew, own check (SS)             35.3 ps           27.1 ps
Crossing skew, own check (SS)    18.6 ps           35.8 ps
Static IR drop                   1.47%             1.46%
Workload power (TT)              72.0 mW           73.3 mW
Synthesized cells                93,891            93,891
Placed cells                     102,491           105,800
Spare cells                      0                 1,386
Cell area                        14,070 um2        14,471 um2
Utilization, start / final       51.29% / 53.18%   51.69% / 54.07%
Layer RC mean / most optimistic  +1.63% / 13.5 ps  +1.37% / 8.4 ps
Placement drift / margin         48.2 / 55 ps      41.7 / 55 ps
Mutants all / control            86.7% / 95.0%     86.7% / 95.0%
Router and DRC violations        0 / 0             0 / 0
===============================  ================  ================

Why the figures moved:

- Setup rose by 11.3 ps because global route repairs setup again after its
  hold repair (``spares.rst``).
- The worst hold is now an input path of shift mode (``s_axi_awaddr[8]``
  to ``u_regs.aw_word[6]``), which the flow does not time; in release 1.0
  it was a scan link at +12.2 ps. The worst func hold fell from +12.2 to
  +8.3 ps (``u_projection.cov_address[21]``'s scan input at FF), still
  over the 8 ps uncertainty that the constraints already hold.
- Clock skew: rebuilt with the 189 spare flops among its sinks, the core
  tree's mean arrival at the tree stage fell from 301.9 to 289.9 ps, while
  the reg_clk port delay kept its seven buffers (301.6 ps), so reg_clk now
  arrives after core_clk: crossing skew 35.8 ps and sign-off skew 63.2 ps,
  both under 80 ps. The core_clk skew itself fell to 27.1 ps.
- Cells and area: 1,386 spare cells (177.3 um2) and 2,706 more cells named
  by repair, most from global route's second setup repair.

The stage margin check and the project's own checks gave::

    PASS stage_margins: sign-off setup slack 41.3 ps; worst stage drt, drift -5.2 ps against 0 ps margin
    XCHECK PASS
    PASS clock_tree: insertion core_clk 294.8 ps (limit 350), reg_clk 304.6 ps (limit 420), skew 27.1 ps, crossing skew 35.8 ps (limit 80)
    PASS slvt_share: SLVT 0.00% of 105809 instances (limit 28%)
    FAIL utilization: starting utilization 51.69% against the 53% target (within 1 point), final 54.07%
    PASS layer_rc: set-up values on 2000 endpoints, placement estimate: mean path-delay error +1.37% (limit 3%), most optimistic path 8.4 ps (limit 25), most pessimistic 46.8 ps; fitted scale 0.874
    scan_shift: 16571 scan flops in the chains, 189 spare flops with SI tied
    PASS scan_shift: 16 chains, 16571 flops, lengths 1035 to 1036, each flushed with length and inversion as traced
    PASS spares: 63 of 63 clusters complete, farthest cell 26.1 um (limit 30 um), 0 problems
    checks: 6 passed, 1 failed

The hand-off views were built and checked before the sign-off run::

    PASS views: 61 of 61 checks pass

The utilization and instance misses stay in ``signoff/pending``. No
violation was left at sign-off, so the ECO stage was not needed; its runs
on this database are in ``eco_bounded.rst``.

3 Worst Paths
=============

``make closure-paths RUN="release 1.1"`` timed the run's database again
with its own parasitics and wrote ``release_1_1_paths.rst``.

The ten worst setup paths at SS (func) run from projection's token
register ``token_q[5]`` (SDFHx4, 65 ps launch) through 25 to 27 cells into
the Gram products of points 0 and 1 (+41.3 to +55.3 ps), then lane 0's
determinant multiplier (+57.0 ps); wire is 1 to 6% of their delay. In
release 1.0 the same token path was the worst, at +30.0 ps. The five worst
hold paths at FF are single scan links in func (+8.3 to +11.2 ps) and, in
shift, AXI4-Lite inputs into the register file (+1.8 to +3.6 ps), each
with its input buffer and two or three hold cells. The broadcast paths
from the wrappers to the lanes have +485.9 ps setup at SS and +21.8 ps
hold at FF (+22.1 ps on a data input).
