.. ============================================================================
.. first_pass.rst : first routed layout and its whole sign-off run
.. ============================================================================

============
First Pass
============

1 Run
=====

The layout of commit db53f0a was built with ``make final`` (four threads)
through the clock tree, global route, detailed route, fill and the GDS
merge, and the whole sign-off command ran on it with ``-j 4``. The bench of
that commit held only the known-answer run. The run was stopped after 41
minutes, once drc had finished, while only the mutant check (of that
one-run bench) was left, to free the machine for the second pass. So no
verdict line and no report.json were written, and the figures below are
the command's printed lines.

2 Layout
========

The first detailed route stopped with DRT-0073, no access point for the
pins of two beam banks. The banks had been spaced 1.08 um apart to clear
three M4 spacing markers that abutted banks gave, and 1.08 um is not a
whole number of 48 nm M4 pin steps. A gap of 0.96 um (20 steps) routed.

The routed layout then had 0 global overflow, 2 router markers
(end-of-line keep-out on M2 at one lane flop) and, in the flow's own timing,
+31.4 ps setup and +12.0 ps hold.

3 Sign-Off
==========

The command's lines were as follows, failures first::

    FAIL  structure    3 of 6 items passed
            fail latch: 30 latches not listed ... scan_lockup_0_0, ...
            fail constant_output: 15 constant outputs ... rpt_data[37], ...
            fail unread_input: 26 unread inputs ... s_axi_araddr[0], ...
    FAIL  crossings    3 of 4 items passed
            fail other/core_rst_n: ... matches no crossing that an earlier entry has not taken
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 36 ports meet logic with no buffer or pad between
    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M2: 3 ...
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

lock, size, coverage, design, placement, bench, grid, parasitics, corners,
gatesim, equiv, power, macros, exceptions, constrained, sdc and rtl passed
as well.

4 Diagnosis and Fix
===================

The structure failures are intended netlist features without their entries:
the lockup latches, the report's zero field and the fixed OKAY responses,
and the address and data bits that no register reads. Each is now listed
under [[allow]] with its reason. The crossing failure came from the shift
entry, because the crossing search does not search the shift mode, so the
entry matched nothing. It is removed.

The port-buffer failure was in placement, which never buffered the ports.
Placement now runs ``buffer_ports`` on inputs and outputs ahead of
electrical repair.

The routing markers came from one lane flop's M2 pin. They were left to
the second pass, which reroutes from placement, rather than an ECO on this
layout.
