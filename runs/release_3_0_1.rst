.. ============================================================================
.. release_3_0_1.rst : the release 3.0.1 runs
.. ============================================================================

=======================
Release 3.0.1 Runs
=======================

1 Runs
======

Release 3.0.1 signs the grade off on release 3.0's layout (DEF
4d24a027146a0add339a67613fb9c09c) with a design file of its own. The runs
that decided it are listed in the following table. Every run of a whole
sign-off ran in a clean clone of the project beside the specification's
lock, with four threads for each sign-off run, an empty HOME and
``build/`` linked to an empty folder.

==================  ==============  ====================================================================
Run                 Commit          Command
==================  ==============  ====================================================================
3.0.1 power trial   4d56f68         ``signoff run signoff/tomcod_csi_1200.toml -j 4 --only power,ir
                                    --out FOLDER`` on release 3.0's layout in the working build
3.0.1 metal power   0837c07         ``make eco-src eco-synth ECO_PATCH=tests/cases/eco_none.patch``,
                                    ``make metal`` with ``tests/cases/metal_none.eco``, then
                                    ``signoff run signoff/tomcod_csi_1200_eco.toml -j 4 --only power
                                    --out FOLDER``
candidate 3.0.1     c178d60         ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` (candidate)
3.0.1 bars          b6e573d         ``make final views THREADS=4``, then ``signoff run signoff/NAME.toml
                                    -j 4 --release --out FOLDER`` for both configurations side by side
3.0.1 record        b6e573d         ``make final views THREADS=4`` beside the bars runs, then ``make
                                    signoff THREADS=4 SIGNOFF_ARGS=--record`` once they had ended, and
                                    ``git diff runs/signoff.csv``
==================  ==============  ====================================================================

2 Readers of the Design File
============================

Each configuration's design file was traced to every reader before the
whole run. The readers and the clocks that each saw are given in the
following table. "Grade, 3.0" is release 3.0's grade, which named
design.json.

==================================  ===================  ===================  ===================
Reader                              Product              Grade, 3.0           Grade, 3.0.1
==================================  ===================  ===================  ===================
Bench runs: ``+period_ns``, added   0.909 ns             0.909 ns, the        0.833 ns
by sign-off from the first clock                         workload 0.833 ns
                                                         by its override
Power check: the workload's period  0.909 / 1.818 ns     0.833 / 1.818 ns,    0.833 / 1.666 ns
against the target of each clock                         refused
(core_clk / reg_clk)
Timing's sdc check: target_ns met   0.909 / 1.818 ns     0.909 / 1.818 ns     0.833 / 1.666 ns
in some mode
Timing's main period (figure        0.909 ns             0.833 ns             0.833 ns
``period_ns``), from the limits
and the SDC
The metal copy's design files       build/eco/src/       build/eco/src/       build/eco/src/designs/
(``make eco-src``)                  design.json          design.json          tomcod_csi_1200.json
``[power] workload``                default              +period_ns=0.833     default (dropped)
The Makefile's RTL list             design.json (files)  as the product       as the product
==================================  ===================  ===================  ===================

The Makefile reads only the file list of design.json, which both design
files share, so the flow and its layout are unchanged. The timing checks'
periods come from the limits and the SDC (the grade's limits give 0.833
and 1.666 ns, and the grade's mode tables set 833 ps), so the timing
verdicts of release 3.0 stand. The bench derives ``reg_clk`` from
``core_clk`` in either configuration and runs the same cycles, so the
cycle counts stand. The override ``+period_ns=0.833`` of the grade's
``[power] workload`` was dropped, since the design file now gives every
bench run of the grade that period.

3 Power Trial
=============

Before the whole run, the grade's power and IR drop checks ran alone on
release 3.0's layout in the working build (run "3.0.1 power trial")::

    PASS  power        4 of 4 items passed, 400 s
    PASS  ir           2 of 2 items passed, 651 s
    figures: power_mw=79.753

The items were these::

    period/core_clk: the workload test=workload runs core_clk at 0.833 ns, and the mode func signs it off at 0.833 ns
    period/reg_clk: the workload test=workload runs reg_clk at 1.666 ns, and the mode func signs it off at 1.666 ns
    drop/VDD: 1.5887 % (at most 2.5), 11.1 mV at u_accumulator.u_macro (268.973, 65.808)
    drop/VSS: 1.2119 % (at most 2.5), 8.48 mV at clkbuf_leaf_4__017056_ (127.44, 31.86)

The run still held the two 'tool:' rows, and sign-off noted that nothing
failed under either. The scaled stand-in of release 3.0 gave 1.61% for
VDD, 0.02 points over the analysed 1.59%.

4 Metal Stage at the Grade
==========================

The metal stage's source copy was made with the empty source patch and
the layout with the empty change (DEF 4d24a027, as the base). The grade's
configuration of that stage read the copy's grade design file and the
copy's RTL and bench (its report's inputs name
``build/eco/src/designs/tomcod_csi_1200.json`` and ``build/eco/src/rtl``),
and its power check accepted the grade's workload (run "3.0.1 metal
power")::

    PASS  power        4 of 4 items passed, 466 s
    period/reg_clk: the workload test=workload runs reg_clk at 1.666 ns, and the mode func signs it off at 1.666 ns
    figures: power_mw=79.753

``make check-designs`` with the copy's design.json and this configuration
passed.

5 Candidate
===========

The candidate ran on commit c178d60 in a clean clone beside the lock, with
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` and an empty HOME. The
flow rebuilt the layout from the committed files to DEF
4d24a027146a0add339a67613fb9c09c, the digest of release 3.0, and both
configurations gave SIGNOFF PASS::

    SIGNOFF PASS tomcod_csi_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's power and IR drop items were those of the power trial
(section 3). The recorded figures (``runs/signoff.csv``) are release 3.0's
byte for byte, with one line added: the grade's ``power_mw`` of 79.7528,
which release 3.0 could not record. The main figures of both runs are
given in the following table.

==============================  ======================  ======================
Figure                          Grade, 833 ps           Product, 909 ps
==============================  ======================  ======================
Setup, func SS                  +47.0 ps                +123.0 ps
Hold, func SS                   +30.2 ps                +30.2 ps
Power at TT                     79.75 mW                74.32 mW
Static drop VDD / VSS           1.59% / 1.21%           1.47% / 1.12%
Mutants, all / control          26 of 30 / 19 of 20     26 of 30 / 19 of 20
rtl check                       2,043 of 50,407 points  as the grade
                                on random cycles
==============================  ======================  ======================

6 Release Runs
==============

Release 3.0.1 is commit b6e573d, which holds the candidate's figures and
differs from the candidate's commit in documents, records and
``runs/signoff.csv`` alone. On a clean clone of it beside the lock, with an
empty HOME, ``make final views`` rebuilt DEF 4d24a027, and the release runs
of both configurations, side by side with four threads each, gave SIGNOFF
PASS with the lock and the record checks passing (run "3.0.1 bars")::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tomcod_csi_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomcod_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's record has 17 items against the product's 16, the added one
being its ``subband_time_ns`` (the goal of the grade alone).

The second record run ran on another clean clone of b6e573d beside the
lock (run "3.0.1 record"). Its ``make final views`` ran beside the bars
runs, and its ``make signoff SIGNOFF_ARGS=--record`` once they had ended.
Both configurations gave SIGNOFF PASS with 28 checks, the stage-margin
check and the project's own checks passed (8 of 8), the DEF was 4d24a027
again, and ``git status`` showed no change: the recorded figures of both
configurations were byte-identical to the candidate's::

    SIGNOFF PASS tomcod_csi_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomcod_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS stage_margins: sign-off setup slack 47.0 ps; worst stage drt, drift -0.9 ps against 0 ps margin
    checks: 8 passed, 0 failed
