.. ============================================================================
.. integration.rst : what chip integration provides and receives
.. ============================================================================

==============================
Tomcod-CSI Integration Notes
==============================

1 Block
=======

``tomcod_csi`` is one flat hard block of 273.888 x 171.180 um with nine SRAM
macros. Its signals are routed on M2 to M7 and its supply on M8 and M9. The
ports and registers are given in the interface document, and the function,
schedule and resets in the specification.

Every measured figure in these notes comes from run release 1.1 (clean
checkout of commit e4f7eb3), the whole sign-off run and the project's own
checks of ``make signoff`` on that checkout, except the boundary slacks of
section 4, which are those of release 1.0 (commit 951261f) and were not
measured again. Each figure stands in one table of these
notes, so that a later run replaces it there. The SRAM macros have a typical
timing view only, which the constraints derate by 10%, and their power is
the requirements' estimate. Every figure that passes through a macro (a path
into or out of it, the clock arrival at its clock pin, power and IR drop) is
therefore an estimate, and is marked (est.) in the tables.

2 Clocks
========

2.1 Clock Ports
---------------

The block takes the two clocks in the following table. Both enter at the
southwest corner.

========  ========  ======================================================================
Port      Period    What integration must provide
========  ========  ======================================================================
core_clk  909 ps    The core clock, 1.1 GHz at SS, 0.63 V, 100 C
reg_clk   1818 ps   core_clk divided by two outside the block, with its rising edges in
                    phase with those of core_clk at the pins, and the clock of the
                    AXI4-Lite master
========  ========  ======================================================================

The constraints define ``reg_clk`` as a clock generated from the
``core_clk`` port, divided by two, on its own port. Every crossing between
the two domains is synchronous and timed on that basis, so ``reg_clk`` must
keep its phase to ``core_clk`` at the pins. A ``reg_clk`` that starts one
core cycle late breaks every crossing path, and any skew between the two
pins adds to the crossing skew of section 2.2. Inside the block the
``reg_clk`` tree is delayed by buffers at its port to the mean arrival of
the ``core_clk`` tree.

In scan shift both ports carry the tester's shift clock (section 6).

2.2 Insertion Delay and Skew
----------------------------

The clock arrivals of run release 1.1 (clean checkout of commit e4f7eb3) at
each corner are given in the following table, in ps. The rows marked own come
from the project's clock-tree check on the routed layout, which reads the
late arrival at every register and macro clock pin with the derates of the
constraints. Insertion delay is the latest arrival, skew is the latest less
the earliest, and the crossing skew is the worst launch arrival less capture
arrival over every register path between the two clocks (negative where the
capture clock is later). The rows marked sign-off come from the sign-off
command's clocks check, where the mean is taken over the register clock pins
and the port register skew over the registers on port paths.

===========================================  =========  =========  =========  =====
Figure                                       SS         TT         FF         Limit
===========================================  =========  =========  =========  =====
core_clk insertion delay, own                294.8 (a)  219.1      178.3      350
core_clk skew, own                           27.1       19.3       18.9       80
core_clk mean arrival, own                   277.5      208.9      170.1
reg_clk insertion delay, own                 304.6      227.6      183.5      420
reg_clk skew, own                            6.1        4.8        4.6        80
reg_clk mean arrival, own                    303.5      226.4      182.2
Crossing skew, own                           -35.8      -27.8      -23.6      80
core_clk mean arrival, sign-off              265.4      202.3      167.0
reg_clk mean arrival, sign-off               292.6      218.7      176.9
core_clk port register skew, sign-off        9.0        6.1        9.3        45.5
reg_clk port register skew, sign-off         4.5        2.4        2.1        90.9
Clock skew figure, sign-off                  63.2                             80
Clock pin slew, sign-off                                29.6                  60
===========================================  =========  =========  =========  =====

(a) The latest pin at SS is the clock pin of covariance store A's macro
``u_cov_a.u_macro``, so this figure is an estimate.

The sign-off clock skew figure is the spread of the ``scan_clk`` register
clock arrivals in shift at SS, where ``scan_clk`` drives both trees. It
rose from 44.8 ps in release 1.0, and the crossing skew from 18.6 ps,
because the reg_clk tree now arrives after the core_clk tree: rebuilt with
the 189 spare flops among its sinks, the core_clk tree's mean arrival at
the tree stage fell from 301.9 to 289.9 ps, while the reg_clk port delay
kept its seven buffers and arrived at 301.6 ps. The 189 spare flops are
sinks of ``core_clk`` and count in its skew.

3 Resets
========

Each clock domain has its own reset input, asynchronous and active low at
the port, and synchronized in its own domain by a two-stage synchronizer.
The resets may be released in any order and in any cycle. The following
table gives the minimum length of each and what it does when it is applied
alone.

==========  ========  =======================  ===================================  =================================
Reset       Clock     Minimum asserted length  Applied alone                        Ports held while in reset
==========  ========  =======================  ===================================  =================================
core_rst_n  core_clk  4 core_clk cycles        Clears both channel slots,           ``ch_ready`` and ``rpt_valid``
                      (3,636 ps), with         projection, the lanes, select and    low
                      core_clk running         the report buffer, and leaves the
                                               core idle. The registers keep their
                                               contents, and no command or event
                                               is created.
reg_rst_n   reg_clk   4 reg_clk cycles         Returns every register to its reset  ``s_axi_awready``,
                      (7,272 ps), with         value and clears the AXI4-Lite       ``s_axi_wready``,
                      reg_clk running          channels. The core goes on with its  ``s_axi_arready``,
                                               pairs and their latched              ``s_axi_bvalid``,
                                               configurations, running or idle as   ``s_axi_rvalid`` and ``irq`` low
                                               it was, and no command or event is
                                               created.
==========  ========  =======================  ===================================  =================================

An access that starts in the first cycle after a reset input rises waits
with its valid high and is accepted once the synchronizer has released the
logic. The path from each reset pin to its first synchronizer stage is
bounded to 909 ps from the pin and has no hold check (section 4).

4 Port Budgets
==============

The port budgets of the specification are given in the following table.
They count from the mean clock arrival at the block's registers, not from
the clock pin, so the chip's registers on these interfaces must be balanced
to that arrival (section 2.2). Inputs are characterized for a
``BUFx2_ASAP7_75t_L`` driver and outputs for a 10 fF load, and every data
port has its own buffer at the edge.

=================  =====  =========  ===============  ============
Interface          Mode   Clock      Input delay      Output delay
=================  =====  =========  ===============  ============
Channel input      func   core_clk   360 ps           450 ps
Report             func   core_clk   360 ps           450 ps
AXI4-Lite and irq  func   reg_clk    730 ps           730 ps
Test ports         func   core_clk   360 ps           450 ps
Every port         shift  scan_clk   3,000 ps         3,000 ps
Resets             both              909 ps from the
                                     pin, no hold
                                     check
=================  =====  =========  ===============  ============

The worst slacks at the boundary with these budgets applied are given in the
following table, in ps, on the layout of release 1.2 from its candidate run
(``make boundary-eco``, ``flow/reports/boundary.py``). They were found by
timing the paths from each interface's input ports and to its output ports
with the sign-off run's parasitics and Liberty and the constraints of each
mode. Setup is at SS, hold the worse of SS and FF.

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

Against release 1.1's layout, timed the same way, the report input's setup
fell from 115.3 to 64.5 ps, since ``rpt_ready`` now also reaches the pair
toggle beside the register file (``runs/metal_eco.rst``), and the AXI4-Lite
input hold in shift rose from 1.8 to 3.8 ps (13.0 to 15.1 ps in func) with
the spare buffers of nine register-file inputs. The AXI4-Lite output setup
fell from 703.4 to 692.0 ps in func and from 6,593.5 to 6,582.1 ps in
shift; that cause was not traced. Every other figure moved by under 1 ps.

5 Power
=======

5.1 Supply Pins
---------------

The block has one supply net of each kind, ``VDD`` and ``VSS``, and no
other. Its supply pins are its M9 straps, 50 of each net, 1.6 um wide at a
5.4 um pitch, which run north to south over the whole die height. M8 and M9
carry supply only, and every macro joins the grid through its M4 supply
stripes.

5.2 Bump Plan
-------------

The static IR-drop figure assumes that the chip feeds the block from bumps
over it, as in the following table. The feed points are written into the
sign-off configuration by ``flow/power_sources.py`` from the routed DEF.

====  ==========================  ==========================  =====  ===========
Net   Bump centres x (um)         Bump centres y (um)         Bumps  Feed points
====  ==========================  ==========================  =====  ===========
VDD   25, 75, 125, 175, 225       25, 75, 125                 15     180
VSS   50, 100, 150, 200, 250      50, 100, 150                15     168
====  ==========================  ==========================  =====  ===========

Each bump is a 16 um pad that feeds only the M9 straps of its own net under
the pad (two or three straps), at four points along each strap. A grid that
the chip feeds more sparsely than this, or over other straps, does not have
the drop given below.

5.3 IR Drop and Power
---------------------

The static drop and the workload power of run release 1.1 (clean checkout
of commit e4f7eb3) are given in the following table. The power is that of the
final netlist with its parasitics at TT in mode func, with switching
activity from the simulator's run of the bench run ``workload`` (three
resource pairs back to back) on the final netlist. That run has no cell
delays, so glitch power is left out. The drop is computed at that power with
a 0.70 V supply.

========================  ===========================  =====
Figure                    Value                        Limit
========================  ===========================  =====
Static drop, VDD          10.3 mV, 1.46% (est.)        2.5%
Static drop, VSS          7.61 mV, 1.09% (est.)        2.5%
Worst point of both       ``u_accumulator.u_macro``
Total power               73.3 mW (est.)
Macros                    41.4 mW (est.)
Sequential cells          16.5 mW
Combinational cells       8.7 mW
Clock network             6.8 mW
Leakage, included above   1.2 mW
Length of the workload    121,221 ns
Energy of the workload    8,888 nJ (est.)
========================  ===========================  =====

The macro power rests only on the macros' Liberty views and the
requirements' estimate for each macro (1.0 mW for 128x64, 1.5 mW for 256x64,
3.0 mW for 2048x39 and 0.5 mW for 64x21).

The 2.5% limit of the specification applies to the block alone. The static
drops of the chip's grid, package and bumps add to the block's own, so at
chip level the 2.5% must be shared between the block and the levels above
it, and each level's share set by chip integration.

6 Scan
======

The design has full scan with 16 chains of the kit's SDFH scan flops, cut
by location from west to east, so that chain i takes the i-th sixteenth of
the die width. Each chain runs south along the west half of its strip and
back north along the east half, so that it starts and ends at its two pins
on the north edge. SDFH has only an inverted output, so a chain of odd
length inverts. Where a chain passes between the ``core_clk`` and
``reg_clk`` trees it has a lockup latch (``DLLx1``), clocked by the
launching flop's clock and open while that clock is low. The chains of run
release 1.1 (clean checkout of commit e4f7eb3) are given in the following
table; the 189 spare flops are in none of them (section 9.1). Pin x is the distance of ``scan_in[i]`` and ``scan_out[i]`` from the
die's west edge.

=====  ======  =======  ==============  ======================
Chain  Flops   Inverts  Lockup latches  Pin x (um), in and out
=====  ======  =======  ==============  ======================
0      1,035   yes      2               8.076, 9.036
1      1,036   no       0               25.164, 26.172
2      1,036   no       0               42.300, 43.308
3      1,035   yes      0               59.436, 60.396
4      1,036   no       0               76.524, 77.532
5      1,036   no       18              93.660, 94.668
6      1,035   yes      2               110.748, 111.756
7      1,036   no       0               127.884, 128.892
8      1,036   no       0               145.020, 145.980
9      1,035   yes      0               162.108, 163.116
10     1,036   no       0               179.244, 180.252
11     1,036   no       0               196.380, 197.340
12     1,035   yes      0               213.468, 214.476
13     1,036   no       0               230.604, 231.612
14     1,036   no       0               247.692, 248.700
15     1,036   no       0               264.828, 265.836
=====  ======  =======  ==============  ======================

In shift the tester drives one 100 MHz shift clock (``scan_clk``, 10 ns)
into both ``core_clk`` and ``reg_clk``, and ``scan_en`` is 1, which also
enables every clock gate through its test input. ``scan_en`` enters at
the middle of the north edge and drives a buffer tree to every scan flop.
``scan_out`` is tied low in the RTL and driven by the chains only in the
layout, so the netlist before scan insertion shows it as 0. The project's
scan shift check simulated the final netlist of run release 1.1 through every
chain and flushed each with the traced length and inversion.

7 Pins, Layers and Keep-Outs
============================

7.1 Pins
--------

The ports are placed by interface on the edges in the following table, from
the layout of run release 1.1 (clean checkout of commit e4f7eb3). Distances run
from the die's lower left corner. No pin is within 2 um of a corner.

=================  ====================================  ======  =====  =====  =================================
Interface          Ports                                 Edge    Layer  Count  Span (um)
=================  ====================================  ======  =====  =====  =================================
Channel input      ch_valid, ch_ready, ch_data, ch_last  West    M4     131    y 64.8 to 102.3, between the two
                                                                               channel stores
Report             rpt_valid, rpt_ready, rpt_data        East    M4     66     y 72.6 to 96.5, north of the
                                                                               accumulator
Registers          s_axi_*, irq                          South   M5     107    x 135.1 to 224.7, east of the
                                                                               covariance stores
Clocks and resets  core_clk, reg_clk, core_rst_n,        South   M5     4      x 11.0 to 11.8, southwest corner
                   reg_rst_n
Test               scan_en, scan_in, scan_out            North   M5     33     Pairs along the edge (section 6)
Supply             VDD, VSS                              Top     M9     100    Every M9 strap (section 5.1)
=================  ====================================  ======  =====  =====  =================================

7.2 Layers
----------

The block uses the layers in the following table. The wire lengths are
those of the routed layout of run release 1.1 (clean checkout of commit
e4f7eb3).

=====  ===========================================  ===============
Layer  Use                                          Signal wire (um)
=====  ===========================================  ===============
M1     Cell pins and supply rails                   0
M2     Signals, supply rails                        101,077
M3     Signals                                      156,976
M4     Signals, macro pins and supply stripes       103,360
M5     Signals, clock tree, supply straps           74,796
M6     Signals, clock tree, supply straps           52,274
M7     Signals, clock tree, supply straps           25,284
M8     Supply only                                  0
M9     Supply only, the block's supply pins         0
=====  ===========================================  ===============

The clock tree is routed on M5 to M7 under a rule of twice the spacing.

7.3 Keep-Outs
-------------

Every metal layer of the kit up to M9 is used over the whole block, so chip
wiring must not cross it, and the chip connects to it only at its pins and
at the M9 straps. Inside the block the core is inset 2.16 um from the die
edge on every side, and each macro has a 2 um halo in which no cell is
placed and no row runs. The macros are fixed by the floorplan, with the
covariance stores flush with the south core edge at about one third of the
width, the channel stores flush with the west edge and the accumulator flush
with the east edge.

8 Hand-off Views
================

The hand-off views are built into ``build/tomcod_csi/views`` by
``make views``, which ``make signoff`` runs ahead of the sign-off command. None
is committed. Each view is listed in the following table with the step that
makes it. The layout tool's own commands are named in ``tools/README.rst``.

============================  ======================================  ==========================================
View                          Contents                                Made by
============================  ======================================  ==========================================
``tomcod_csi.gds``            The merged layout that sign-off reads   Copy of ``6_final.gds``
``tomcod_csi.lef``            Block outline 273.888 x 171.18 um,      Abstract writer of the layout tool, with
                              every signal pin on its edge and        occupied layers bloated
                              layer, VDD and VSS as the M9 straps,
                              obstruction over the die on M1 to M9
``tomcod_csi.func.SS.lib``    Timing model at SS in func: clock to    Timing model writer of the layout tool, one
``tomcod_csi.func.FF.lib``    output against core_clk and reg_clk,    corner a session, from the extracted
                              input setup and hold, clock tree        design and the func SDC without
                              paths, area of the die                  ``set_driving_cell``
``tomcod_csi.v``              Netlist without taps, fill and decap;   Verilog writer with those cells removed
                              ties and macros stay
``tomcod_csi.physical.v``     Netlist of every instance with supply   Verilog writer with supply pins
                              ports and connections
``tomcod_csi.SS.spef``,       One extraction with the kit's rules,    OpenROAD's extractor, as sign-off runs it;
``.TT.spef``, ``.FF.spef``    under each sign-off corner's name       the kit has one set of rules
``tomcod_csi.func.sdc``,      Self-contained mode constraints in ps,  SDC writer after reading each mode's
``tomcod_csi.shift.sdc``      with the port delays' reference         committed SDC with the extracted design
                              registers of this layout
============================  ======================================  ==========================================

The views check (``signoff/checks/views.py``) then reads every file. It
checks the LEF size and each pin's edge and layer against the DEF, the
pins of both netlists and both Liberty models against each other, that
FF clock-to-output lies below SS on every output, the SPEF's nets against
the DEF's routed nets, the SDC's clocks and port delays, and that each
port's worst setup and hold slack in the models is within 2 ps of the flat
layout's under the same constraints. In run release 1.1 all 61 of its checks
passed, with the models' port slacks at most 0.85 ps (SS) and 0.47 ps (FF)
from the flat layout's, the reset bounds aside.

For release 1.2 the views are built from the ECO's layout by ``make
views-eco`` into ``build/eco/tomcod_csi/views``, which ``make signoff``
runs before the ECO's sign-off. On the candidate run of release 1.2 the
views check passed 61 of 61 on the ECO's views, with the models' port
slacks at most 0.85 ps (SS) and 0.47 ps (FF) from the flat layout's. The
abstract and the pins are those of release 1.1, since only metal inside
the block changed.

The following is not checked on the views. The GDS copy gets no DRC or LVS
of its own, since sign-off runs them on the same file. The LEF has not been
read by a router at a higher level. The netlists are not simulated or
proved equal to the design by a separate run. There is no Liberty model of
shift mode or of TT. The models' clock-to-output arcs carry no derate, so
the top must apply the specification's 5% cell and net derate to the block
as it does to its own cells. The reset bound of 909 ps, which Liberty
cannot hold, becomes a setup check in the models.

9 Spare Cells and ECO
=====================

9.1 Spare Cells
---------------

The base layers hold 63 spare-cell clusters, so that a functional change
after the base layers are fixed can be made in metal only. The floorplan
stage places them (``flow/tomcod_csi/spares.tcl``) after the taps and the
supply grid and before any logic, on legal sites, LOCKED, so that placement,
repair and legalization work around them. Each cluster is one set of the
cells in the following table, in two abutted rows of 5.508 x 0.54 um. The
cells that the metal change of release 1.2 uses (section 9.3) and those
left are counted by the spare-cell check on its layout.

=====================  =====  ======  ====  =====  ==================================================
Cell                   Each   Total   Used  Left   Use
=====================  =====  ======  ====  =====  ==================================================
NAND2xp5_ASAP7_75t_L   2      126     1     125    Compare and saturation terms
NOR2xp67_ASAP7_75t_L   2      126     2     124    Compare and saturation terms
AOI21xp5_ASAP7_75t_L   1      63      0     63     Compound gates of a compare or a next-state term
OAI21xp5_ASAP7_75t_L   1      63      0     63
AOI22xp5_ASAP7_75t_L   1      63      0     63
OAI22xp5_ASAP7_75t_L   1      63      0     63
XOR2xp5_ASAP7_75t_L    1      63      0     63     Equality compare, parity, an increment's sum bit
XNOR2xp5_ASAP7_75t_L   1      63      1     62
AO22x1_ASAP7_75t_L     1      63      1     62     Two-way select (with an inverter on its select)
INVx1_ASAP7_75t_L      2      126     6     120    Select inversion, polarity
INVx4_ASAP7_75t_L      1      63      0     63     Inverter of the higher drive
BUFx2_ASAP7_75t_L      1      63      3     60     Buffers of two drives, for timing
BUFx4_ASAP7_75t_L      1      63      3     60
SDFHx1_ASAP7_75t_R     2      126     0     126    Register bits, the design's most used flop
SDFHx2_ASAP7_75t_L     1      63      0     63     Register bit of the higher drive
ICGx1_ASAP7_75t_L      1      63      0     63     Clock gate of a new register field
TIEHIx1_ASAP7_75t_L    1      63      0     63     Tie of the cluster's inputs
TIELOx1_ASAP7_75t_L    1      63      0     63     Tie of the cluster's inputs
Total                  22     1,386   17    1,369  177.3 um2
=====================  =====  ======  ====  =====  ==================================================

Placement. The clusters stand on a staggered grid of 26 um pitch (points
where i + j is even), which leaves no point of the open core more than
26 um from a grid point. A grid point that falls on a macro moves to the
nearest free pair of rows. The stage then samples every fourth row every
1 um and adds a cluster at the farthest sample until none is over 26 um:
39 clusters stand on the grid and 24 were added, mostly along the north and
south core edges, where the staggered grid leaves its corners. The 4 um
under the check's 30 um leaves room for a cell's size and legal placement.
By region, 17 clusters stand west of covariance store A (ingest and the west
part of projection), 7 in the covariance channel, 4 north and south of the
beam banks and 35 east of the banks (the lanes and select); 10 stand along
the south edge beside the registers.

Connections. Each cluster's inputs go to its own two tie cells, about half
to each (the NAND, AOI and AO22 gates, XOR and buffers to the tie-high
cell, the rest to the tie-low cell), and every output is unloaded. The tie
nets and every spare but the flops are dont_touch, so repair does not
buffer, resize or remove them. The flops have D, SE and SI tied low and QN
free.

- Clock: the spare flops hang on ``core_clk``'s tree in the base layers,
  as sinks that the tree builder balances with the design's registers, so
  that a metal change that uses one changes no tree. The cost is 189 more
  sinks on a tree of about 16,600. A register field of ``reg_clk`` needs
  its flops' CLK moved to a ``reg_clk`` leaf net, which is a change of that
  tree. The clock gate's CLK is tied low: using it means routing its GCLK
  to the flops that it gates, which changes the tree anyway.
- Scan: the spare flops stay out of the 16 chains, whose lengths stay 1,035
  to 1,036. A spare flop that a change puts into use is a non-scan flop
  (SE tied low) unless the change also splices it into a chain and moves
  its SE to the ``scan_en`` net. This keeps the released chain order and
  balance in the base layers.
- Names: every spare is ``spare_NN_ROLE``, with NN the cluster (numbered
  from the south-west, row by row) and ROLE one of nand_a, nand_b, nor_a,
  nor_b, aoi21, oai21, aoi22, oai22, xor, xnor, sel, inv_a, inv_b, inv_x4,
  buf_x2, buf_x4, flop_a, flop_b, flop_c, icg, tie_hi and tie_lo. The tie
  nets are ``spare_NN_hi`` and ``spare_NN_lo``. The floorplan stage writes
  the plan to ``build/tomcod_csi/reports/spares_plan.tsv``, which a change
  reads to find the nearest free spares.

Basis of the count. The clusters' number follows from the 30 um reach
alone, and their mix from what a metal-only change of this block needs: a
counter's saturation or a compare (XOR/XNOR per bit and a tree of
NAND/NOR), a two-way select in a datapath, a short register field, a clock
gate, and buffers and inverters of two drives for timing. From every
standard cell of the routed layout at least 1 cluster lies within 30 um,
2 within 45 um and 4 within 60 um (layout of run spares). Four clusters
give 12 flops, 8 XOR or XNOR, 16 NAND or NOR, 16 compound gates and 4
selects, which is an 8-bit equality compare with its AND tree, or a 4-bit
saturating count with its register, at any place of the die. The
177.3 um2 are 1.34% of the 13,220.6 um2 of standard cells that the
floorplan counts.

The spares are in the hand-off netlists (``tomcod_csi.v`` and
``tomcod_csi.physical.v``); the abstract's pins are unchanged. Equivalence
of the placed netlist with the RTL passes with them in: the spare flops
drive nothing, so no output and no register of the design depends on them,
and the equivalence job leaves unmatched registers free. Sign-off's
structure, equivalence and RTL checks passed with them and needed no
entry in the configuration.

The spare-cell check (``make check-spares``, ``signoff/checks/spares.py``)
reads the routed DEF and the plan, gives the spares by type, used and left,
and the largest distance from any standard cell to the nearest complete
cluster, and fails over 30 um or when a planned spare is missing, moved,
turned or resized. A cluster counts as complete while its cells stand as
planned, whether or not a change uses some of them, so on the release 1.2
layout the reach of the unused spares near clusters 01, 07, 13 and 30 is
shorter than the check reports.

9.2 ECO Stage
-------------

``make eco`` runs the scripted ECO stage (``flow/tomcod_csi/eco.tcl``) on
the routed database after a whole sign-off run, as stage ``6_1_eco``
beside ``6_final``, which it leaves as it is. Later blocks copy the stage
and set only its make variables.

- Endpoints: ``flow/eco_endpoints.py`` reads the sign-off run's slack of
  every endpoint in every mode and corner (``timing/MODE/CORNER/sta.tsv``)
  and lists those under the targets. The stage repairs only when the list
  holds an endpoint. On a database that sign-off passes, with the default
  targets, the list is empty and the stage changes nothing: its DEF, netlist
  and GDS are those of ``6_final``.
- Targets: ``ECO_SETUP_TARGET`` and ``ECO_HOLD_TARGET`` in ps, 0 by
  default, which is sign-off's own bar, since the constraints' uncertainty
  already holds the specification's setup and hold margins. The repair aims
  ``ECO_SETUP_RESERVE`` (7 ps) and ``ECO_HOLD_RESERVE`` (3 ps) past them,
  for the new cells' wires, which the stage times on global-route
  estimates beside sign-off's parasitics of the rest.
- Padding: hold repair raises only the endpoints that miss its margin.
  ``ECO_PADDING = 1`` lets it also pad endpoints that already meet the
  margin, as the release 1.0 trial did.
- Records: ``reports/6_1_eco_changes.tsv`` lists every cell added, resized
  or removed with its master, place and output net, and
  ``reports/6_1_eco_endpoints.tsv`` each listed endpoint's sign-off slack,
  its slack before and after the repair in the stage, and the new cells in
  front of it.
- Judging the result: ``signoff run signoff/tomcod_csi.toml -D
  layout=6_1_eco`` (with its own ``--out``).

A functional change in metal only is the metal stage of section 9.3.

9.3 Metal-Only Change
---------------------

Release 1.2 is a metal-only change of release 1.1: the base layers (every
cell, tap and fill cell in its place, the clock tree and the pins) are those
of release 1.1, and only wires and vias on M1 to M7 and V1 to V6 changed.
The frozen design's RTL, bench and scripts stay as they were, so that make
rebuilds release 1.1's database. The change itself is held in ``eco/``:
``pair_done.patch`` (RTL, bench, specification and interface) and
``pair_done.eco`` (the connection change). The steps are given in the
following table.

============================  ======================================================================
Step                          What it does
============================  ======================================================================
``make eco-src``              Copies the RTL, bench, model and documents into ``build/eco/src`` and
                              applies ``pair_done.patch``, with a design description of the copy
``make eco-synth``            Synthesizes the patched RTL (``build/eco/synth/1_synth.v``), which
                              sign-off's equivalence check takes as its reference
``make metal``                Checks that release 1.1's DEF, as make built it, has the release's
                              digest (``eco/base.md5``), then runs ``flow/tomcod_csi/metal.tcl`` on
                              a copy of ``6_final.odb``: each line of ``pair_done.eco`` moves one
                              pin onto a net, the wires of every net that gains or loses a pin are
                              removed, and the router draws them again. The stage fails if any
                              cell is added, moved, resized or removed, and writes the change list
                              (instance, pin, old net, new net) and the spares used and left
``make metal-timing``         Times every changed pin, and the whole design, in both modes at SS
                              and FF on the stage's own extraction, and fails under sign-off's bar
                              plus 7 ps (setup, SS) or 3 ps (hold, FF)
``make signoff-eco``          The above, the hand-off views of the ECO layout, the sign-off run of
                              ``signoff/tomcod_csi_eco.toml`` and the project's checks on the ECO
                              layout; ``make signoff`` runs it after the base's sign-off
============================  ======================================================================

The ECO's sign-off configuration includes the block's locked limits and
its modes, takes the patched sources, and has a ``[frozen]`` table whose
start is release 1.1's DEF. It keeps base layers, placement, clock tree,
ports, pin shapes, pin order and outline, and the supply straps on M8, M9,
V7 and V8. Its own goals hold cells added, removed, moved and resized at 0
and the nets that the router drew again at the 45 that the change file
touches.

The change uses 17 spares in clusters 30 (beside the report port), 07, 01
and 13 (beside the register file). Its functions are as follows.

- Fourth report accepted: NOR2 of the presented report's combination bits
  (from the QN of their flops) and a NAND2 with the report handshake drive
  the existing repeater chain that carried the old condition to the pair
  toggle beside the register file.
- Pair toggle: an XNOR2 and a NOR2 beside the toggle build its next state,
  cleared by the synchronized register reset, and the old gate is left
  without a load, so that the long core reset net keeps its wires. The
  register side's event gate takes a tie-high input in place of the core
  reset.
- ID bit 8: an AO22 (used as an AND2) clears read value bit 8, low true,
  for word 0, so that ID bits [11:8] read 1.
- Hold: nine inputs of the register file, whose shift-mode hold release 1.1
  met by 1.8 to 3.7 ps, each get a spare BUFx2, BUFx4 or inverter pair in
  front of their D pin, since the rerouted wires beside them took about
  0.6 ps off their slack.

Two first trials shaped this form. With ``rpt_valid`` gated by the
synchronized core reset, the reset tree's arrival at select (760 ps after
the clock) left the port at -196 ps, so the gate was dropped and the
specification states that ``rpt_valid`` falls at E + 1. With the pair
toggle's reset pin moved from the core reset net, the router redrew that
long net and moved a neighbour and a clock leaf net to clear a via
conflict, so the toggle's next state is built in spares instead. The
trials are in ``runs/metal_eco.rst``.

9.4 Limits of the Base Layers
-----------------------------

Release 2.0's base layers mend the four limits that release 1.1's showed
with the release 1.2 change. How each stands in release 2.0 is given in the
following table.

========================================  ==================================================
Limit of release 1.1's base layers        Release 2.0's base layers
========================================  ==================================================
No spare flop on ``reg_clk``'s tree, so   The clusters that serve ``reg_clk`` registers hold
a register-field change moves a spare     spare flops on ``reg_clk`` leaf nets, non-scan, in
flop's CLK onto a ``reg_clk`` leaf        a cluster row of their own. The spare check reports
                                          their reach from every ``reg_clk`` register
Hold repaired in mode func alone (shift   The clock tree and global route stages repair hold
+1.8 ps at FF on AXI inputs)              in both modes at SS and FF
``reg_clk``'s port delay of seven fixed   The delay is set from the crossing registers'
buffers, crossing skew 35.8 ps            arrivals on the built core tree, led by the
                                          measured drift to the routed layout
``rpt_valid`` falls one edge after the    ``rpt_valid`` is gated from edge E by a buffered
synchronized core reset asserts           branch of the synchronizer's output register,
                                          which the floorplan moves toward the core's centre
========================================  ==================================================

The limits that remain are these.

- A spare flop that a change puts into use is a non-scan flop, since the
  chains keep their released order and balance.
- The spare clock gate's CLK is tied low, so a gated register field changes
  a clock tree.
- The metal stage repairs nothing by itself. Its timing of the changed pins
  is a check before sign-off.
