.. ============================================================================
.. release_3_0.rst : the release 3.0 runs
.. ============================================================================

=====================
Release 3.0 Runs
=====================

1 Runs
======

Release 3.0 is commit RELEASE, which holds the candidate's figures of both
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
3.0 record          RELEASE         ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` again, then
                                    ``git diff runs/signoff.csv``
3.0 bars            RELEASE         ``signoff run signoff/NAME.toml -j 4 --release --out FOLDER`` for
                                    both configurations side by side on the same clone, started when
                                    the record run's sign-off runs had ended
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

CANDIDATE_SECTION

4 Second Record Run and Release Bars
====================================

RELEASE_SECTION
