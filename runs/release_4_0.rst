.. ============================================================================
.. release_4_0.rst : the release 4.0 runs
.. ============================================================================

=====================
Release 4.0 Runs
=====================

1 Runs
======

Release 4.0 is new base layers with release 3.0.1's function and clock
gates in the SRAM wrappers, the lanes and select, closed at 833 and 1,666
ps and signed off on one layout as the grade and the product. Its trials
are recorded in ``runs/base_4_0.rst`` and its power by unit in
``runs/power_4_0.rst``. The runs that decided the release are listed in
the following table. Every run of a whole sign-off ran in a clean clone of
the project beside the specification's lock, with four threads for each
sign-off run, an empty HOME and ``build/`` linked to an empty folder.

==================  ==============  ====================================================================
Run                 Commit          Command
==================  ==============  ====================================================================
4.0 trial sign-off  62f3835         ``make signoff THREADS=4`` without ``--record`` (trial)
4.0 trial stages    62f3835         ``make eco``, ``make boundary``, the metal stage with the empty
                                    change and ``make metal-correlate`` in the trial's clone
candidate 4.0       af1ca24         ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` (candidate), then
                                    ``make pictures`` and ``make closure-paths``
4.0 bars            f57f46d         ``make final views THREADS=4``, then ``signoff run signoff/NAME.toml
                                    -j 4 --release --out FOLDER`` for both configurations side by side,
                                    then ``make pictures``
4.0 record          f57f46d         ``make final views THREADS=4`` beside the bars runs, then ``make
                                    signoff THREADS=4 SIGNOFF_ARGS=--record`` once they had ended, and
                                    ``git diff runs/signoff.csv``
==================  ==============  ====================================================================

2 Candidate
===========

The candidate ran on commit af1ca24 in a clean clone beside the lock, with
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` and an empty HOME, from
21:02 to 22:28 (86 minutes). The flow rebuilt the layout from the
committed files to DEF 220e746551c53fe5cd1c41004000d3fd, the trial
sign-off's, and both configurations gave SIGNOFF PASS::

    SIGNOFF PASS tomcod_csi_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The stage-margin check and the project's own checks passed::

    PASS stage_margins: sign-off setup slack 46.0 ps; worst stage drt, drift -3.5 ps against 0 ps margin
    PASS clock_tree: insertion core_clk 316.1 ps (limit 350), reg_clk 310.8 ps (limit 420), skew 24.1 ps (limit 80), crossing skew 16.9 ps (limit 20)
    PASS slvt_share: SLVT 6.45% of 119273 instances (limit 28%)
    PASS utilization: starting utilization 52.69% against the 53% target (within 1 point), final 56.26%
    PASS layer_rc: set-up values on 2000 endpoints, placement estimate: mean path-delay error +1.45% (limit 3%), most optimistic path 13.4 ps (limit 25), most pessimistic 36.2 ps; fitted scale 1.000
    PASS scan_shift: 16 chains, 16571 flops, lengths 1035 to 1036, each flushed with length and inversion as traced
    PASS spares: 58 of 58 clusters complete, farthest cell 26.0 um, SLVT gates 26.0 um, SLVT flops 25.7 um, reg_clk reach 20.2 um (limits 30 um), 0 problems
    checks: 8 passed, 0 failed

The views check passed 61 of 61. The main figures of both runs are given
in the following table, beside the release targets and release 3.0.1's
candidate.

==============================  ======================  ======================  ======================
Figure                          Grade, 833 ps           Product, 909 ps         3.0.1 (grade /
                                                                                product)
==============================  ======================  ======================  ======================
Workload power at TT            47.75 mW (target 60.0)  45.00 mW (target 56.0)  79.75 / 74.32 mW
Macros                          21.43 mW                20.87 mW                43.81 / 41.38 mW
Sequential cells                11.10 mW                10.17 mW                18.15 / 16.64 mW
Clock network                   4.95 mW                 4.54 mW                 7.68 / 7.04 mW
Combinational cells             10.26 mW                9.41 mW                 10.11 / 9.27 mW
Leakage                         1.29 mW                 1.29 mW                 1.28 / 1.28 mW
Setup, func SS                  +46.0 ps                +122.0 ps               +47.0 / +123.0 ps
Hold, worst, each mode (FF)     +10.4 ps                +10.4 ps                +12.6 ps
Hold, func SS                   +32.4 ps                +32.4 ps                +30.2 ps
Static drop VDD / VSS           1.04% / 1.07%           0.95% / 0.99%           1.59 / 1.21%,
                                                                                1.47 / 1.12%
Mutants, all / control          26 of 30 / 19 of 20     26 of 30 / 19 of 20     26 of 30 / 19 of 20
rtl check                       2,047 of 50,415 points  as the grade            2,043 of 50,407
                                on random cycles
Placed instances                119,264                 as the grade            111,345
==============================  ======================  ======================  ======================

Survivor 1 of the full draw is new (lane 2's ``stage2_s2_exponent`` bit 4
stuck at 1). It is listed in ``signoff/pending`` with its reason, and the
draw meets its 85% bar with no margin (``tb/README.rst``, section 6). The
recorded figures (``runs/signoff.csv``) are release 4.0's: against release
3.0.1's, power, cell area (15,453.6 against 14,859.4 um2), hold slack,
setup slack, synthesized cells (98,023 against 96,158), timed endpoints
(67,772 against 67,674) and wire length (554,837 against 532,668 um)
changed in both configurations. The figures of ``tomcod_csi_eco`` are
release 1.2's and did not change.

The closure path tables (``runs/release_4_0_paths.rst``) were written by
``make closure-paths`` from the grade's sign-off run of the candidate. The
pictures of the README (layout, clock tree and density) were drawn by
``make pictures`` from the candidate's layout, and drawn again from the
same DEF on the release commit's clone of run "4.0 bars" (section 3), so
that they name a clean commit.

3 Release Runs
==============

Release 4.0 is commit f57f46d, which holds the candidate's figures and
differs from the candidate's commit in documents, records, pictures and
``runs/signoff.csv`` alone. On a clean clone of it beside the lock, with
an empty HOME, ``make final views`` rebuilt DEF 220e7465 in 6 minutes, and
the release runs of both configurations, side by side with four threads
each, gave SIGNOFF PASS with the lock and the record checks passing (run
"4.0 bars", 22:40 to 23:32)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tomcod_csi_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomcod_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's record has 17 items against the product's 16, the added one
being its ``subband_time_ns`` (the goal of the grade alone).

The second record run ran on another clean clone of f57f46d beside the
lock (run "4.0 record"). Its ``make final views`` ran beside the bars
runs, and its ``make signoff SIGNOFF_ARGS=--record`` from 23:32 to 00:53,
once they had ended. Both configurations gave SIGNOFF PASS with 28
checks, the stage-margin check and the project's own checks passed (8 of
8), the views check passed 61 of 61, the DEF was 220e7465 again, and
``git status`` showed no change: the recorded figures of both
configurations were byte-identical to the candidate's::

    SIGNOFF PASS tomcod_csi_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS stage_margins: sign-off setup slack 46.0 ps; worst stage drt, drift -3.5 ps against 0 ps margin
    checks: 8 passed, 0 failed

CI (``.ci/run`` on a clean clone of f57f46d, empty HOME) passed its 6
steps in 703 s, beside the bars clone's build.

4 Open
======

- Mutant 1 of the full draw is a new survivor of the locked bench, listed
  in ``signoff/pending``. The draw meets its 85% bar with no margin.
- Placed instances are 119,264 against the requirements' estimate of
  48,000, listed in ``signoff/pending``.
- The crossing skew's reserve of 3.1 ps comes from the measured reg_clk lead. The
  scan lockup latches' early clock arrivals set it, and no flow step
  bounds them (``runs/base_4_0.rst``, section 6).
