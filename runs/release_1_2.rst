.. ============================================================================
.. release_1_2.rst : the release 1.2 runs
.. ============================================================================

=====================
Release 1.2 Runs
=====================

1 Runs
======

Release 1.2 is commit 0ced3ad. Two runs decided it, each in its own clone
of the project with four threads and an empty HOME, and ``build/`` linked to
an empty folder. They are listed in the following table.

==================  =========  ====================================================================
Run                 Commit     Command and place
==================  =========  ====================================================================
release 1.2         745cc17,   ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean clone
(candidate)         ce755ca    outside the project's folder, so that sign-off found no lock to
                               compare. The clone was of 745cc17, and was updated to ce755ca by
                               ``git pull`` while the base stages ran and before the ECO's part
                               began; no input of the base flow or of its sign-off differs between
                               the two
release 1.2 bars    0ced3ad    ``make eco-src eco-synth metal``, ``signoff run
                               signoff/tomcod_csi_eco.toml -j 4 --release`` and then the same for
                               ``signoff/tomcod_csi.toml`` on a clean clone beside
                               the specification's lock, after ``make final`` on the same clone at
                               e94b362, whose flow inputs are those of 0ced3ad
==================  =========  ====================================================================

The candidate run's recorded figures are the rows of ``runs/signoff.csv``
under ``tomcod_csi_eco``; its base rows came out byte-identical to release
1.1's. The ECO's DEF had the same digest (8b70dadd) in all three builds of
the day (the working copy, the candidate and the release bars clone), and
the base DEF had release 1.1's (5ea01be5).

2 Verdicts
==========

Base configuration, candidate run::

    SIGNOFF PASS tomcod_csi: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS stage_margins: sign-off setup slack 41.3 ps; worst stage drt, drift -5.2 ps against 0 ps margin

ECO configuration, candidate run::

    PASS  frozen       11 of 11 items passed, 334 s
    PASS  equiv        6 of 6 items passed, 1613 s
    PASS  rtl          7 of 7 items passed, 2290 s
            note: not a full proof: 2032 of 50404 compare points rest on 20000 random cycles (g_lane[0].u_lane.cross_acc_re[3], ...)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tomcod_csi_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

ECO configuration, release bars::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 1291 s
    PASS  rtl          7 of 7 items passed, 1640 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.041279 hold_slack_ns=0.003818 ...
    SIGNOFF PASS tomcod_csi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Base configuration, release bars (the same clone, after the ECO's run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomcod_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with the rows that the
candidate run wrote and the release commit holds, so the release bars run
and the candidate agree within the record's 2%; the setup and hold figures
printed are the candidate's to the last digit.

The project's checks of the candidate run, on each layout: clock tree,
SLVT share, layer RC, scan shift and spares passed, and utilization failed
(51.69%, listed in ``signoff/pending``; its figure is the base layers').
The views check failed 55 of 61 on both layouts in that run: the split of
the sign-off configuration into an included common file had moved the
``[[allow]]`` entries that it reads. Once it read included files (commit
after 0ced3ad), the same views gave 61 of 61 on both layouts, the models'
port slacks within 0.85 ps (SS) and 0.47 ps (FF) of the flat layout's.

3 Figures
=========

The figures that moved between the base layout and the ECO's are given in
the following table, from the two sign-off reports of the candidate run.

==============================  =============  =============
Figure                          Base (1.1)     ECO (1.2)
==============================  =============  =============
Setup, func SS                  +41.26 ps      +41.28 ps
Hold, shift FF                  +1.77 ps       +3.82 ps
Hold, shift SS                  +21.9 ps       +25.5 ps
Clock skew (sign-off)           63.2 ps        63.1 ps
reg_clk arrival, SS             292.60 ps      292.65 ps
Wire length                     513,768 um     514,254 um
Vias                            984,622        984,808
Logic cells (netlist)           93,414         94,881
Power                           73.322 mW      73.322 mW
Nets rerouted                   n/a            45
==============================  =============  =============

Logic cells count the netlist that sign-off reads against the synthesized
reference; the ECO's reference is the patched RTL's synthesis (95,532
cells against 93,891), which synthesis built anew and not by the change.
The placed instances are the same 105,800.

4 New Paths, Stage and Sign-Off
===============================

Each new path's worst slack in the metal stage's timing (its own
extraction) and in the ECO's sign-off run is given in the following table,
in ps.

===================================  ======  ======  ========  ========
Path (endpoint)                      Stage   Stage   Sign-off  Sign-off
                                     setup   hold    setup     hold
                                     SS      FF      SS        FF
===================================  ======  ======  ========  ========
rpt_ready to pair toggle, func       +63.7   +81.0   +64.5     +78.7
ID bit 8 (read_data[8]), func        +533.2  +43.4   +538.7    +39.3
ID bit 8 (read_data[8]), shift       --      +30.2   --        +30.4
Register-file inputs, shift, worst   --      +22.3   --        +22.6
of nine (w_data[11])
===================================  ======  ======  ========  ========

The stage read setup within 5.5 ps of sign-off, inside its 7 ps reserve.
It read hold up to 4.1 ps optimistic (``read_data[8]`` at func FF, +43.4
against +39.3 ps), more than its 3 ps hold reserve; that path has 39 ps to
spare, but the reserve would not cover such an error on a path near the
bar. Over the whole design the stage read shift FF hold at +3.1 ps where
sign-off read +3.8 ps, and func SS setup at +35.6 ps where sign-off read
+41.3 ps.

5 Boundary Slacks
=================

The worst port slacks of each interface on the ECO's layout (``make
boundary-eco`` on the candidate run's sign-off folder) are given in the
following table, in ps; setup is at SS and hold the worse of SS and FF.

=============  =====  ===========  ==========  ============  ===========
Interface      Mode   Input setup  Input hold  Output setup  Output hold
=============  =====  ===========  ==========  ============  ===========
Channel input  func   101.0        16.3        108.6         113.1
Report         func   64.5         26.2        200.2         64.4
AXI4-Lite      func   535.5        15.1        692.0         62.2
irq            func                            784.7         89.1
Test ports     func   232.7        19.3        154.1         67.9
core_rst_n     both   848.9
reg_rst_n      both   836.6
Channel input  shift  6,550.5      16.4        6,651.0       113.0
Report         shift  6,514.0      26.2        6,742.7       64.4
AXI4-Lite      shift  6,469.4      3.8         6,582.1       73.4
irq            shift                           6,674.8       100.4
Test ports     shift  6,682.3      19.4        6,696.5       67.9
=============  =====  ===========  ==========  ============  ===========

On release 1.1's layout, timed the same way from its release record run's
folder, the report input's setup was +115.3 ps, the AXI4-Lite input hold
+1.8 ps in shift and +13.0 ps in func, and the AXI4-Lite output setup
+703.4 ps in func and +6,593.5 ps in shift; the cause of the outputs' 11 ps
was not traced. The rest lies within 1 ps of this table.

6 Not Done
==========

- ``make signoff SIGNOFF_ARGS=--record`` was not run a second time on a
  clean checkout of the release commit, so the recorded ECO figures have
  not been shown byte-identical by a second run. The ECO's DEF was
  identical in three builds.
- The candidate run's lock check was not applicable (no lock beside its
  clone); the release bars run compared it.
