.. ============================================================================
.. power_4_0.rst : workload power by unit before and after the clock gates
.. ============================================================================

==================================
Release 4.0 Power by Unit
==================================

1 Runs
======

The power split report (``make power-split``, ``flow/reports/power_split.py``)
was run on three layouts in both configurations: release 3.0.1 before the
gates (run "candidate 3.0.1"), trial t3 with the wrapper and lane gates
(RTL B, ``runs/base_4_0.rst``), and release 4.0's layout with select's
gates added (RTL C, DEF 220e7465, run "4.0 trial sign-off", whose DEF the
candidate rebuilt). Each figure is sign-off's per-instance power at TT in
mode func on the locked bench's workload, and the unit sums add up to
sign-off's ``power_mw`` within 0.01 mW in every run.

2 Units
=======

The workload power of each unit is given in the following table, in mW.
A wrapper's registers and its gate count with its macro. The clock tree
is every buffer on sign-off's clock survey at the top level, and the
other top-level logic is what synthesis flattened out of the units, with
the repair and port buffers.

===================================  =======  =======  =======  ========  ========  ========
Unit                                 Grade    Grade    Grade    Product   Product   Product
                                     3.0.1    t3       4.0      3.0.1     t3        4.0
===================================  =======  =======  =======  ========  ========  ========
Lanes (3)                            14.84    8.34     8.27     13.60     7.64      7.58
Ingest with the channel stores       10.39    3.89     3.89     9.79      3.84      3.84
Beam banks (4)                       18.37    9.02     9.01     17.21     8.64      8.63
Covariance store A                   6.57     5.17     5.15     6.28      5.00      4.98
Covariance store B                   6.49     3.86     3.87     6.21      3.80      3.81
Accumulator                          3.96     1.31     1.31     3.68      1.26      1.26
Select                               0.47     0.47     0.06     0.43      0.43      0.06
Sequencer                            0.35     0.35     0.35     0.32      0.32      0.32
Projection                           0.13     0.13     0.13     0.12      0.12      0.12
Clock tree                           7.48     4.80     4.84     6.85      4.40      4.43
Spares                               0.47     0.48     0.48     0.43      0.44      0.44
Other top-level logic                10.13    10.06    10.29    9.29      9.23      9.44
Register file, resets, unit gates    0.10     0.09     0.10     0.09      0.09      0.09
Total                                79.75    47.99    47.75    74.32     45.21     45.00
===================================  =======  =======  =======  ========  ========  ========

The wrapper gates (t3) took 22.39 mW of macro clock pin power off the
grade, the whole lever of the report before the gates. The lane gates took
6.50 mW off the three lanes and 2.68 mW off the clock tree, which now
drives 35 gates in place of every lane register. Select's three gates
(4.0) took 0.41 mW off select, near the 0.42 mW that its enable duties
gave. The total fell by 0.24 mW only, because the layout was placed
again and the top-level logic and clock tree took 0.27 mW more.

3 Macros
========

Each macro's clock pin power on release 4.0's layout is its ``ce_in``
duty times the ungated figure of 3.229 mW at the grade, so no wrapper
holds its request register high. The figures are given in the following
table.

==========================  ==========  =================  =================
Macro                       ce_in duty  Clock pin, 3.0.1   Clock pin, 4.0
                                        (mW)               (mW)
==========================  ==========  =================  =================
Accumulator                 0.184       3.229              0.595
Beam banks, each            0.281       3.229              0.908
Covariance store A          0.562       3.229              1.813
Covariance store B          0.193       3.229              0.623
Channel stores, each        0.001       3.229              0.003
All nine                                29.06              6.67
==========================  ==========  =================  =================

The macros' access, leakage and stated power (14.76 mW in the grade) is
the same before and after, since the gates change only the clock pins'
edges.
