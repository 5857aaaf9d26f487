.. ============================================================================
.. release_3_0.rst : the release 3.0 runs
.. ============================================================================

=====================
Release 3.0 Runs
=====================

1 Runs
======

Release 3.0 is commit 93160bc, which holds the candidate's figures of both
configurations. The runs that decided it ran each in a clean clone of the
project beside the specification's lock, with four threads for each
sign-off run, an empty HOME and ``build/`` linked to an empty folder. They
are listed in the following table.

==================  ==============  ====================================================================
Run                 Commit          Command
==================  ==============  ====================================================================
candidate 3.0a      d1006a5         ``make signoff THREADS=4 SIGNOFF_ARGS=--record``; the grade's
                                    power check refused the workload at 909 ps, which led to the
                                    grade's power setting and its tool rows
candidate 3.0       9d51d9e         ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` (candidate)
3.0 record          93160bc         ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` again, then
                                    ``git diff runs/signoff.csv``
3.0 bars            93160bc         ``signoff run signoff/NAME.toml -j 4 --release --out FOLDER`` for
                                    both configurations side by side, on a clone built to GDS and
                                    views at 45c5cef and moved to 93160bc (documents and figures
                                    only), before the record run's sign-off runs
==================  ==============  ====================================================================

The release commit holds the candidate's figures in ``runs/signoff.csv``
and differs from the candidate's commit in documents, in the run records
and in the wording of the project rows of ``signoff/pending``; no flow
input, check, configuration or script changed. Every routed DEF of these
runs has the digest 4d24a027146a0add339a67613fb9c09c, the same as trial C
(``runs/base_3_0.rst``).

2 Candidate 3.0a
================

The first candidate ran on commit d1006a5. The product gave SIGNOFF PASS,
28 checks. Every check of the grade passed but power and IR drop, since
the bench's workload runs ``core_clk`` at the design's 909 ps unless it is
told otherwise::

    FAIL  power        3 of 4 items passed, 1862 s
            fail period/core_clk: the workload test=workload runs core_clk at 0.909 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 1862 s
    SIGNOFF FAIL tomcod_csi_1200 (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the workload at 833 ps (``power.workload`` of the grade's
configuration), a power and IR run of the grade on the same layout showed
the tool's limit: its clock survey skips generated clocks, so it takes
``reg_clk``'s period from the design's target of 1.818 ns::

    PASS  total: 79.75 mW on the run test=workload +period_ns=0.833, mode func, corner TT
    PASS  period/core_clk: the workload test=workload +period_ns=0.833 runs core_clk at 0.833 ns, and the mode func signs it off at 0.833 ns
    FAIL  period/reg_clk: the workload test=workload +period_ns=0.833 runs reg_clk at 1.666 ns, and the mode func signs it off at 1.818 ns; pass the bench that period in power.workload

The bench derives ``reg_clk`` from ``core_clk``, so no workload runs the
grade's clocks as that check wants them. The two items stay open as tool
rows, and ``signoff/checks/ir_grade.py`` stands in for the grade's drop.
Commit 9d51d9e holds the setting, the rows and the stand-in.

3 Candidate 3.0
===============

Candidate 3.0 ran on commit 9d51d9e. Its routed DEF had the digest
4d24a027. The two sign-off runs ended as follows::

    SIGNOFF OPEN tomcod_csi_1200 (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's two open items are those of the tool rows::

    OPEN  power        3 of 4 items passed, 1907 s
            fail period/reg_clk: the workload test=workload +period_ns=0.833 runs reg_clk at 1.666 ns, and the mode func signs it off at 1.818 ns; pass the bench that period in power.workload [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 1907 s

Both wrote their figures to ``runs/signoff.csv``, 14 rows each. The
stage-margin check read the grade's run::

    PASS stage_margins: sign-off setup slack 47.0 ps; worst stage drt, drift -0.9 ps against 0 ps margin

The project's own checks of the candidate passed, 8 of 8, the views 61 of
61::

    PASS clock_tree: insertion core_clk 289.9 ps (limit 350), reg_clk 266.3 ps (limit 420), skew 30.7 ps (limit 80), crossing skew 19.7 ps (limit 20)
    PASS slvt_share: SLVT 6.95% of 111354 instances (limit 28%)
    PASS utilization: starting utilization 52.18% against the 53% target (within 1 point), final 54.94%
    PASS layer_rc: set-up values on 2000 endpoints, placement estimate: mean path-delay error +1.59% (limit 3%), most optimistic path 15.8 ps (limit 25), most pessimistic 39.5 ps; fitted scale 1.000
    PASS scan_shift: 16 chains, 16572 flops, lengths 1035 to 1036, each flushed with length and inversion as traced
    PASS spares: 58 of 58 clusters complete, farthest cell 26.0 um, SLVT gates 26.0 um, SLVT flops 25.8 um, reg_clk reach 18.8 um (limits 30 um), 0 problems
    PASS ir_grade: grade's static drop at most 1.61% (the product's 1.47% times 1.0912; limit 2.5%)
    checks: 8 passed, 0 failed

The insertion limit of 350 ps in the check's line is the specification's;
the flow's own bound of 330 ps is met with 40.1 ps to spare.

The figures that release 3.0 was built for are given in the following
table, from the candidate run.

==========================================  =================  =================  ==========
Figure                                      Release 3.0        Release 2.0        Bar
==========================================  =================  =================  ==========
Setup, func SS, grade (833 ps)              +47.0 ps           -21.0 ps           0
Setup, func SS, product (909 ps)            +123.0 ps          +55.0 ps           0
Hold, func FF and shift FF, both bins       +12.6 ps           +12.5 ps           5 ps
core_clk insertion, own, SS                 289.9 ps           339.2 ps           330 ps
Crossing skew, own, SS / TT / FF            19.5 / 19.2 /      18.2 / 12.1 /      20 ps
                                            19.7 ps            12.0 ps
SLVT share, own                             6.95%              0.00%              28%
Leakage at TT                               1.28 mW            1.21 mW
Workload power at TT, grade / product       79.75 / 74.32 mW   72.9 mW (909 ps)
Static IR drop, grade (own stand-in) /      1.61% / 1.47%      1.50%              2.5%
product (sign-off)
Time per subband, grade                     18,438 ns          n/a                18,826 ns
==========================================  =================  =================  ==========

Release 2.0's setup at 833 ps is its layout timed at the grade's period
(``runs/base_3_0.rst``, section 2).


4 Second Record Run and Release Bars
====================================

The release bars runs gave SIGNOFF PASS for the product and SIGNOFF FAIL
for the grade, whose power and IR drop items the release bars do not let
stand on their tool rows. Every other check of the grade passed, lock and
record included::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomcod_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    ERROR ir           0 of 1 items passed, 1606 s
    FAIL  power        3 of 4 items passed, 1606 s
            fail period/reg_clk: the workload test=workload +period_ns=0.833 runs reg_clk at 1.666 ns, and the mode func signs it off at 1.818 ns; pass the bench that period in power.workload [open: tool: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL tomcod_csi_1200 (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

The bars clone's DEF had the candidate's digest (4d24a027) before the runs.

The second record run (``make final views``, then ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` once the bars runs had ended, on a clean clone of
93160bc) gave the candidate's verdicts, and its routed DEF had the digest
4d24a027::

    SIGNOFF OPEN tomcod_csi_1200 (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs rewrote ``runs/signoff.csv``, and ``git diff runs/signoff.csv``
was empty afterwards: the figures of both configurations are
byte-identical to the committed ones. The stage-margin check passed on the
grade's run, and the project's checks gave the candidate's results, views
61 of 61 and 8 of 8 (crossing skew 19.7 ps, SLVT 6.95%, utilization
52.18%, spares 26.0 um, the grade's drop at most 1.61%)::

    checks: 8 passed, 0 failed

Continuous integration (``.ci/run``) on a clean clone of 93160bc with an
empty HOME passed all 5 steps in 841 s, the bench in 521 s.
