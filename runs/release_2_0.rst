.. ============================================================================
.. release_2_0.rst : the release 2.0 runs
.. ============================================================================

=====================
Release 2.0 Runs
=====================

1 Runs
======

Release 2.0 is commit 08571d9, which holds the candidate's figures. Three
runs decided it, each in a clean
clone of the project beside the specification's lock, with four threads, an
empty HOME and ``build/`` linked to an empty folder. They are listed in the
following table.

==================  ==============  ====================================================================
Run                 Commit          Command
==================  ==============  ====================================================================
release 2.0         f8bba08         ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` (candidate)
(candidate)
2.0 record          08571d9         ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` again, then
                                    ``git diff runs/signoff.csv``
2.0 bars            08571d9         ``signoff run signoff/tomcod_csi.toml -j 4 --release --out FOLDER``
                                    on the same clone, started when the record run's sign-off and
                                    stage-margin check had ended, while its own checks went on
==================  ==============  ====================================================================

The release commit holds the candidate's figures in ``runs/signoff.csv``
and differs from the candidate's commit in documents, in the run records
and in the wording of the two project rows of ``signoff/pending`` (their
figures are now release 2.0's); no flow input, check or script changed.
The candidate's routed DEF has the digest 1934c1956c2f7e65bda9d9aba1b7db7c,
the same as the working run "views 2.0".

2 Verdicts
==========

Candidate run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 2151 s
    PASS  rtl          7 of 7 items passed, 2716 s
            note: not a full proof: 2033 of 50404 compare points rest on 20000 random cycles (g_lane[0].u_lane.cross_acc_im[3], g_lane[0].u_lane.cross_acc_re[3], g_lane[0].u_lane.cross_ii[10] and 2030 more)
    PASS  drc          3 of 3 items passed, 2806 s
    PASS  mutants      2 of 2 items passed, 3031 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.055034 hold_slack_ns=0.012489 ...
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS stage_margins: sign-off setup slack 55.0 ps; worst stage drt, drift -7.5 ps against 0 ps margin

The project's checks of the candidate run: xcheck, clock tree, SLVT share,
layer RC, scan shift and spares passed, views passed 61 of 61, and
utilization failed (51.68%, listed in ``signoff/pending``)::

    PASS clock_tree: insertion core_clk 339.2 ps (limit 350), reg_clk 311.6 ps (limit 420), skew 42.4 ps (limit 80), crossing skew 18.2 ps (limit 20)
    FAIL utilization: starting utilization 51.68% against the 53% target (within 1 point), final 54.25%
    PASS spares: 63 of 63 clusters complete, farthest cell 26.3 um, reg_clk reach 16.6 um (limits 30 um), 0 problems
    checks: 6 passed, 1 failed

Second record run on a clean clone of the release commit::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 1674 s
    PASS  rtl          7 of 7 items passed, 2099 s
    PASS  drc          3 of 3 items passed, 2273 s
    PASS  mutants      2 of 2 items passed, 2465 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv``, and ``git diff runs/signoff.csv`` was
empty afterwards: the figures are byte-identical to the committed ones. Its
routed DEF had the candidate's digest (1934c195).

The project's checks of that run gave the candidate's results: views 61
of 61, xcheck, clock tree (crossing skew 18.2 ps), SLVT share, layer RC,
scan shift and spares passed, and utilization failed (51.68%, listed)::

    checks: 6 passed, 1 failed

Release bars run on the same clone (``--release``, its own ``--out``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomcod_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with the committed rows, which
the candidate wrote and the second record run reproduced byte for byte.

3 Figures
=========

The figures that the base layers of release 2.0 were built for are given
in the following table, from the candidate run.

==========================================  =================  =================  =====
Figure                                      Release 2.0        Release 1.2        Bar
==========================================  =================  =================  =====
Hold, func FF                               +12.5 ps           +8.3 ps            5 ps
Hold, shift FF                              +12.5 ps           +3.8 ps            5 ps
Hold, func SS and shift SS                  +34.5 ps           +25.5 ps (shift)   5 ps
Setup, func SS                              +55.0 ps           +41.3 ps           0
Crossing skew, own, SS / TT / FF            18.2 / 12.1 /      35.9 (SS)          20 ps
                                            12.0 ps
Insertion core_clk / reg_clk, own, SS       339.2 / 311.6 ps   294.8 / 304.7 ps   350 /
                                                                                  420 ps
reg_clk spare flops, reach                  20, 16.6 um        none               30 um
Cell reach of the clusters                  26.3 um            26.1 um            30 um
``rpt_valid`` output setup, func SS         +151.2 ps          falls at E + 1     0
==========================================  =================  =================  =====

Release 1.2's hold figures are those of its ECO layout; its base layers
(release 1.1's) read +1.8 ps at shift FF.
