.. ============================================================================
.. metal_eco.rst : the metal-only change of release 1.2 and its trials
.. ============================================================================

===================================
Metal-Only Change (1.2)
===================================

1 Why
=====

Release 1.2 makes the block's first functional change in metal only, on
release 1.1's base layers: PAIR_DONE and PAIR_COUNT follow the acceptance
of a pair's fourth report, the pair toggle is kept through a core reset,
and ID bits [11:8] read the metal revision 1. The connection change is
``eco/pair_done.eco``, applied by ``make metal``
(``flow/tomcod_csi/metal.tcl``) to the routed database that make builds
from release 1.1's inputs, whose DEF must have the release's digest
(5ea01be5). Each trial below ran on that database with four threads; the
form of the change file was fixed by them.

2 Trial 1: rpt_valid gated by the synchronized reset
====================================================

The first form gated ``rpt_valid`` with the synchronized core reset (a spare
NOR2 of the report buffer's QN and a reset net beside select, in front of
the port's output buffer), as the review's fix for a report taken in
[E, E + 1) offered. The stage's timing, on its own extraction, gave::

    Startpoint: u_core_reset_sync.sync_stage2$_DFF_P_
    Endpoint: rpt_valid (output port clocked by core_clk)
      759.22 ^ rebuffer4573/Y (BUFx5_ASAP7_75t_R)
      808.94 v spare_30_nor_b/Y (NOR2xp67_ASAP7_75t_L)
      879.07 v rpt_valid (out)
      683.03   data required time
     -196.04   slack (VIOLATED)

The reset tree, 13 buffers deep from the synchronizer at the south-west
corner, reaches select 760 ps after the clock, so no spare buffer in metal
can bring the port within its 450 ps output budget. The gate was dropped:
``rpt_valid`` falls at E + 1, when the report buffer's register takes the
reset, as in releases 1.0 and 1.1, and the pair toggle, kept through a core
reset, counts a report accepted up to E + 1. The limit is listed for the
next base-layer release (integration notes, section 9.4).

3 Trial 2: no gate
==================

15 pin changes on 3 spares and 16 nets. The router ended with 0 violations
(4 after its first pass), the stage's worst slacks equalled the base's
(setup +35.6 ps at func SS, hold +12.1 ps at func FF), and the acceptance
path from ``rpt_ready`` met +133.2 ps at func SS. Sign-off's size,
structure, crossings, equiv (342 s) and rtl (829 s) passed on this layout
against the patched RTL. Two things failed:

- ``frozen``: the configuration named M1 to M7 under ``layers``, which
  keeps those layers; it now names the supply layers above the signal
  layers (M8, M9, V7, V8), and the base layers are kept by ``keep``.
- ``goals``: 17 nets redrawn against the 16 touched. The router had moved
  ``net7371`` beside ``rebuffer3114``, the driver of the core reset net
  that lost the toggle's reset pin.

4 Trial 3: register-file hold
=============================

The stage's design-wide timing showed shift-mode hold at FF on the register
file's AXI inputs dropping from +2.9 to +2.3 ps (``u_regs.aw_word[6]``, the
+1.8 ps path of release 1.1's sign-off), since the rerouted wires beside
the register file couple into its clock leaves. Nine inputs whose release
1.1 sign-off hold was under 3.8 ps got a spare BUFx2, BUFx4 or inverter
pair in front of their D pin, and ``net7371`` was named for rerouting. The
stage then gave shift FF hold +3.6 ps, and sign-off's frozen check passed,
but goals counted 43 nets against 42: the router had now moved a clock
leaf net, ``clknet_leaf_107__017055_``, at (199.3, 39.2) um, again beside
the core reset net.

5 Final form
============

The pair toggle's next state is built anew beside the toggle (a spare
XNOR2 of the toggle and the accepted fourth report, and a NOR2 with the
synchronized register reset), and the old gate is left without a load, so
that the long core reset net keeps its wires. The register side's event
gate takes a tie-high input in place of the core reset. ``make metal``::

    metal: 54 pin changes, 17 new nets, 0 nets rerouted alone, 45 nets touched (28 had wires)
    metal: 255276 cells, none added, moved, resized or removed
    metal: 17 spare cells used (build/eco/tomcod_csi/reports/7_metal_spares.tsv)

The router ended with 0 violations (7, 1, 0 and 0 over its passes). A
net-by-net compare of the routed DEF with release 1.1's found exactly the
45 touched nets changed and no other. The stage's timing (``make
metal-timing``) on its own extraction is given in the following table, in
ps, for the changed paths and the whole design.

==========================================  ===========  ==========  ===========  ==========
Path                                        Setup SS     Hold FF     Setup SS     Hold FF
                                            func         func        shift        shift
==========================================  ===========  ==========  ===========  ==========
rpt_ready to the pair toggle                +63.7        +81.0       +6,517.2     +81.0
ID bit 8 (read data D pin)                  +533.2       +43.4       +6,470.6     +30.2
Register-file inputs with hold spares,      +724.4       +35.5       +6,661.8     +22.3
worst of nine
Whole design                                +35.6        +12.1       +835.5       +3.1
==========================================  ===========  ==========  ===========  ==========

The stage fails below sign-off's bar plus 7 ps (setup at SS) or 3 ps (hold
at FF) at any changed pin and over the whole design. With a hold reserve of
13 ps it was seen to fail::

    Error: metal_timing.tcl, 110 metal timing: shift FF under the stage's reserve: design hold 3.6 ps

The same figures from the ECO's sign-off run are in
``runs/release_1_2.rst``.
