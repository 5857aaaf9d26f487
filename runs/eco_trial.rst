.. ============================================================================
.. eco_trial.rst : first run of the ECO stage on the release database
.. ============================================================================

=====================
ECO Stage Trial
=====================

1 Why
=====

The release layout (commit 951261f, run release) met every timing target
without an ECO, so the scripted ECO stage ``flow/tomcod_csi/eco.tcl`` had
never run: it had no make target. Later blocks inherit the stage, so it was
given one (``make eco``, commit 85fa337) and run once on the release
database (run "eco trial"). The release stays the layout of ``6_final``;
this run only shows what the stage does.

2 Run
=====

A clean checkout of commit 85fa337 was given a copy of the release build
folder: the set-up, the block's stages up to ``6_final`` and the sign-off
run's SS and FF parasitics. ``make eco THREADS=4`` found every earlier
stage's stamp unchanged and ran only stage ``6_1_eco``, in 78 s. The stage
read the sign-off parasitics of both corners, repaired with the detailed
route margins of the set-up (setup 0 ps, hold 15 ps), legalized the new and
resized cells with the others locked, routed the changes incrementally,
filled and streamed the GDS. Then ``signoff run signoff/tomcod_csi.toml -j 4
-D layout=6_1_eco --only placement,routing,slack,electrical,clocks`` judged
the ECO's layout in its own folder.

The stage's log gave the following lines::

    worst slack max 29.95
    worst slack min 12.15
    [INFO RSZ-0034] Found 41 slew violations.
    [INFO RSZ-0038] Inserted 20 buffers in 20 nets.
    [INFO RSZ-0046] Found 123 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2576 hold buffers.
    eco: 2681 cells new or resized
    [INFO DRT-0199]   Number of violations = 0.
    finish: 0.000 um2 of the rows left open
    worst slack max 23.50
    worst slack min 17.13

The sign-off command ended::

    PASS  placement    4 of 4 items passed, 40 s
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  slack        36 of 36 items passed, 445 s
    PASS  routing      6 of 6 items passed, 626 s
    PASS  clocks       13 of 13 items passed, 942 s
    SIGNOFF PARTIAL tomcod_csi (not signed off): 5 passed; not run: ...

3 Result
========

The figures of the release layout and of the ECO's layout are given in the
following table, from the two sign-off runs.

===============================  ===============  ===============
Figure                           Release          ECO trial
===============================  ===============  ===============
Setup slack, func SS             +30.0 ps         +30.0 ps
Hold slack, worst (FF)           +12.2 ps         +17.0 ps
Hold slack, SS                   +35.2 ps         +42.3 ps
Placed cells                     102,491          105,087
Cell area                        14,070 um2       14,221 um2
Utilization                      53.18%           53.52%
Wire length                      504,574 um       505,869 um
Router violations                0                0
Clock skew, sign-off             44.8 ps          44.8 ps
===============================  ===============  ===============

The stage works on the routed database: it reads sign-off's parasitics,
its changes route without a violation, and sign-off's placement, routing,
slack, electrical and clock checks pass on its layout. Setup at sign-off is
unchanged, although the stage's own extraction read it 6.5 ps worse.

Hold repair is costly here. Every endpoint under the 15 ps margin was
raised to it, and 123 endpoints took 2,576 buffers, about 21 each, for
4.8 ps of worst hold slack that the 8 ps target did not need. The release
therefore keeps the layout without the ECO.

Two probes on the release database, with the same libraries, constraints
and sign-off parasitics as the stage, looked for the cause:

- The repair's worst endpoint was a beam bank's write data input
  (``u_bank_a1.u_macro/wd_in[35]``), which its table read 17.5 ps under
  the margin. Timed in the same session, before and after the incremental
  global route starts, that pin has +25.7 ps of hold slack at FF (134.7 ps
  at SS), 10.7 ps over the margin, with the macro's 50 ps library hold
  time in it. The wire model is therefore not what the repair differs in.
- With a 0 ps hold margin the same repair found no violation and added
  one buffer, as padding of two endpoints that meet hold narrowly. The
  tool pads such endpoints by a rule of its own, up to 0.6% of the area,
  which is the area the 15 ps repair added (``tools/README.rst``, known
  messages).

So most of the 2,576 buffers are likely that padding, spread over the
endpoints near the margin, but the two parts were not separated. A later
block that uses the stage for a few endpoints should give it a hold margin
just over its target and check the buffer count in the stage's log.
