.. ============================================================================
.. integration.rst : what chip integration provides and receives
.. ============================================================================

==============================
Tomcod-CSI Integration Notes
==============================

1 Block
=======

``tomcod_csi`` is one flat hard block with nine SRAM macros, signal routing on
M2 to M7 and power on M8 and M9. Its ports and registers are given in the
interface document, and its function, schedule and resets in the
specification.

2 Clocks
========

The block takes two clocks, listed in the following table. Both enter at the
southwest corner.

========  ========  ===============================================================
Clock     Period    What integration must provide
========  ========  ===============================================================
core_clk  909 ps    The core clock, 1.1 GHz at SS, 0.63 V, 100 C
reg_clk   1818 ps   core_clk divided by two outside the block, rising edges in
                    phase with core_clk at the pins, and the clock of the AXI4-Lite
                    master
========  ========  ===============================================================

The crossings between the two domains are synchronous and timed, so reg_clk
must keep its phase to core_clk at the pins. A reg_clk that starts one core
cycle late breaks every crossing path. In scan shift both ports carry the
tester's shift clock at 100 MHz.

3 Resets
========

``core_rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs. Each is
synchronized inside the block by two flip-flops of its own domain. Each must
stay low for at least 4 cycles of its own clock with that clock running. The
resets may be released in any order and in any cycle.

4 Port Budgets
==============

The port budgets are counted from the mean clock arrival at the block's
registers and are given in the following table.

======================  ============  ===========  =============
Interface               Clock         Input delay  Output delay
======================  ============  ===========  =============
Channel input, report   core_clk      360 ps       450 ps
AXI4-Lite, irq          reg_clk       730 ps       730 ps
Scan (func mode)        core_clk      360 ps       450 ps
Every port (shift)      scan_clk      3 ns         3 ns
======================  ============  ===========  =============

Inputs are characterized for a BUFx2_ASAP7_75t_L driver and outputs for a
10 fF load.

5 Pins
======

The channel input is on the west edge, the report on the east edge, the
AXI4-Lite port and irq on the south edge, the scan ports on the north edge,
and the clocks and resets at the southwest corner.

6 Power
=======

The block is fed through its M9 straps from the chip's bumps over it, one
bump per rail every 50 um in each direction. The static IR-drop limit of the
specification (2.5% per rail) applies to the block alone, so where the chip
adds its own drop the chip-level limit must be shared between the levels.
SRAM power is an estimate from the requirements (1.0 mW per 128x64, 1.5 mW per
256x64, 3.0 mW per 2048x39, 0.5 mW per 64x21) because the macros' views are
abstract.
