.. ============================================================================
.. third_pass.rst : wire values fitted by layer, passes 3 and 4
.. ============================================================================

=============================
Layer Fit, Passes 3 and 4
=============================

1 Cause
=======

The second pass (commit 4d510b5) carried the platform's wire values times
0.750 on every layer, a scale fitted on the first pass. On the second
layout the layer RC check read a mean path-delay error of -0.23% but one
path 43.2 ps optimistic, against 25 ps. The scale was fitted to the mean
only, with R and C moved together, and so did not describe the wires.

The most optimistic paths of the second layout were read stage by stage on
extracted and on estimated wires. They share weak drivers (HB1xp67 delay
cells, FAx1 sum outputs, xp5 gates) on nets whose extracted capacitance is
30 to 60% over the estimate. The worst (43.2 ps) ran from a projection
register through two HB1xp67 cells to ``scan_out[5]``, on a 50 um net over
covariance store B at the die's top edge (12.6 fF extracted, 7.7 fF
estimated).

2 Fit
=====

``flow/fit_layer_rc.py`` fits every routed net's extracted capacitance and
summed resistance, by least squares, to its routed length on each layer and
its cuts. The layouts of the fit are those of the first pass (rebuilt from
commit 23266d3, the first with the clock tree and route scripts, whose stage
slacks equal the first pass's record) and of the second pass (commit
4d510b5), each extracted with the kit's rules as sign-off extracts them. The
fitted values of the two layouts agree within 0.1% on R and 8% on C by layer,
and are given with their basis in ``flow/gen_setup.py`` and in the
correlation document. Capacitance is near 0.15 fF/um on every layer, 15% over
the old estimate, and resistance is within 3% of it. The cuts read about 1
ohm, where the platform has 17.2 ohm for V1 to V3.

On the two existing layouts the fitted values gave the following errors on
the 2,000 worst setup endpoints.

==========================  ===========  ===============  ================
Layout, wire values         Mean error   Most optimistic  Most pessimistic
==========================  ===========  ===============  ================
Pass 2, platform x 0.750    -0.23%       43.2 ps          21.8 ps
Pass 1, fitted              +1.19%       14.5 ps          26.1 ps
Pass 2, fitted              +1.16%       33.0 ps          43.5 ps
==========================  ===========  ===============  ================

3 Pass 3
========

Pass 3 (commit 11d7105, the fitted values of commit 545bc8e) was built with
``make final THREADS=4`` and judged by the layer RC and clock tree checks and
by ``signoff run --only slack,clocks,electrical,parasitics,corners`` (folder
build/s3). Synthesis gave 96,201 cells, against 96,017 before.

=================  ========  ========  ========  ========  ========
Figure             Place     CTS       GRT       DRT       Sign-off
=================  ========  ========  ========  ========  ========
Setup WNS (ps)     +62.1     +37.3     +24.6     +18.2     +24.0
Hold WNS (ps)      n/a       +15.0     +11.4     +13.7     +0.1
=================  ========  ========  ========  ========  ========

Sign-off's worst setup is func at SS. Its worst hold, +0.1 ps, is in shift
mode at FF, from ``s_axi_awaddr[9]`` to a register of ``u_regs``: the input
is timed from the mean arrival of the core tree and captured on reg_clk,
whose tree came 14 ps after the core's mean at FF. Func hold at FF was +11.5 ps.

The layer RC check read +1.05% mean error, 67.6 ps most optimistic and
40.3 ps most pessimistic. The worst paths start at bank A1's read data and
at projection's token registers and end in point 0's Gram registers, or run
inside point 0's factor unit. Each passes an HB1xp67 that setup repair put
in as a buffer (``rebuffer*``, 748 of them in the layout) or an xp5 gate
driving 30 to 50 um of M5 to M7, whose extracted capacitance is 30 to 50%
over the estimate (for example 8.8 fF against 6.2 fF on 38 um of M5).

The clock tree check read 317.3 ps insertion and 51.3 ps skew for core_clk
at SS, and 305.9 ps for reg_clk, against 308.7, 29.5 and 282.1 ps on pass 2.
The tree had been built with the clock nets' mean R over every layer
(26.4 ohm/um), raised by the short leaf stubs on M2 and M3, where the trunks
run on M5 to M7 at 12 to 19 ohm/um. The reg_clk delay chain, balanced on
that estimate, came out one buffer long.

4 Fixes for Pass 4
==================

- Delay cells (HB*) are barred in electrical and setup repair and free only
  in hold repair (``flow_repair`` in ``flow/lib/flow.tcl``).
- The clock estimate takes the clock nets' M5 to M7 fitted values, weighted
  by their length there (13.8 ohm/um, 0.129 fF/um).
- Stage margins from the drifts of passes 2 and 3: placement setup 45 ps,
  hold 15 ps at the clock tree, global route and detailed route.

5 Pass 4
========

Pass 4 (commit 5d18efd) was judged as pass 3, with the sign-off subset
``slack,electrical,parasitics`` (folder build/s4).

=================  ========  ========  ========  ========  ========
Figure             Place     CTS       GRT       DRT       Sign-off
=================  ========  ========  ========  ========  ========
Setup WNS (ps)     +54.8     +31.7     +24.5     +21.8     +28.3
Hold WNS (ps)      n/a       +15.0     +15.0     +14.0     +9.6
=================  ========  ========  ========  ========  ========

Sign-off's worst hold is again in shift mode at FF, now +9.6 ps, and func
hold at FF is +11.3 ps. Every setup and hold drift lies inside its new
margin (placement 26.5 ps against 45).

The layer RC check still read 67.5 ps of optimism at +1.16% mean error.
The timing-driven placer had left 206 HB1xp67 buffers, since only repair
barred them. The worst paths run from projection's token registers to point
0's Gram registers and inside point 0's normalizer. Their largest errors
sit on FAx1 sum outputs, an INVx1 and an OAI22xp5 driving two- and
three-pin nets of 26 to 60 um on M4 to M6, with 0.20 to 0.25 fF/um
extracted, 40% over the layer mean (for example 11.6 fF against 8.3 fF
estimated on 50 um), and slews of 185 to 217 ps. No net detours: each
routed length is within 5% of its bounding box. Such nets lie two standard
deviations out in the fit's residual, so no value per um covers them, and
the cause is the weak driver that lets their capacitance decide the path.

6 Fixes for Pass 5
==================

- Delay cells are barred from the start of every stage and in synthesis,
  and freed only for hold repair.
- Electrical repair keeps 55% of the cells' 320 ps slew limit in hand, so
  estimated slews stay under 144 ps, about a sixth of the period, and weak
  drivers of long nets are sized up or buffered.

7 Passes 5 and 6
================

Pass 5 (commit e733ff1) and pass 6 (commit aad5cff, the placement setup
margin raised from 45 to 55 ps) were judged as pass 4 (folders build/s5 and
build/s6).

=====================  ========  ========  ========  ========  ========
Figure                 Place     CTS       GRT       DRT       Sign-off
=====================  ========  ========  ========  ========  ========
Pass 5 setup WNS (ps)  +68.1     +43.2     +22.1     +18.4     +24.3
Pass 5 hold WNS (ps)   n/a       +15.0     +15.0     +12.9     +11.6
Pass 6 setup WNS (ps)  +78.2     +7.1      +28.4     +23.7     +30.0
Pass 6 hold WNS (ps)   n/a       +14.9     +15.0     +13.3     +12.2
=====================  ========  ========  ========  ========  ========

Synthesis without delay cells gave 93,900 cells (21,528.6 um2) against
96,201. Electrical repair at placement found 726 slews over the 144 ps
target and resized 402 cells and buffered 472 nets. In pass 6 the hold
repair after the tree (1,793 buffers, mostly on scan inputs) took setup
from +40.9 to +7.1 ps, which global route's repair brought back.

The layer RC check and the clock tree check gave the following figures,
against the limits of 3% mean error, 25 ps optimism, 350 ps insertion and
80 ps skew.

=====  ===========  ===============  ================  =========  ========
Pass   Mean error   Most optimistic  Most pessimistic  Insertion  Skew
=====  ===========  ===============  ================  =========  ========
3      +1.05%       67.6 ps          40.3 ps           317.3 ps   51.3 ps
4      +1.16%       67.5 ps          52.4 ps           not run    not run
5      +1.28%       5.6 ps           86.6 ps           297.9 ps   26.5 ps
6      +1.63%       13.5 ps          46.5 ps           312.5 ps   35.3 ps
=====  ===========  ===============  ================  =========  ========

In pass 5 the placement drift (43.8 ps) left only 1.2 ps of its 45 ps
margin, so pass 6 raised it to 55 ps, 6 ps over the largest drift seen.
Pass 6's drift was 48.2 ps. Its other setup drifts are negative, and its
hold drifts are 2.7, 2.8 and 1.1 ps against 15 ps margins.
