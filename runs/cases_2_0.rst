.. ============================================================================
.. cases_2_0.rst : release 2.0 bench cases on both releases' RTL
.. ============================================================================

============================
Bench Cases of Release 2.0
============================

1 Cases
=======

In release 2.0 ``rpt_valid`` and the report buffer's pop are gated by the
synchronized core reset, so ``rpt_valid`` is low from edge E, the
``core_clk`` edge at which the synchronized core reset asserts. Release 1.2
let it fall at E + 1. ID reads the base-layer revision 1 in bits [15:12]
and the metal revision 0 in bits [11:8]. The bench cases of these rules,
and a coverage case of the register reset, are listed in the following
table.

=====================  ===================================================================
Case                   What it checks
=====================  ===================================================================
report_reset           The core reset placed with E from A - 6 to A + 4 around the fourth
                       report's acceptance edge A, taken when presented or one cycle
                       later, and from A - 3 to A + 1 after a hold of 12 or 13 cycles,
                       each with A in both ``reg_clk`` phases (32 steps). Each step checks
                       that ``rpt_valid`` is low at E + 1 to E + 4, that the report is
                       accepted exactly when E is at or after A, and that PAIR_COUNT
                       equals the fourth reports that the port monitor saw accepted
report_register_reset  A register reset alone, released at the register edge R, with a
                       held fourth report accepted at each core edge from R - 2 to R + 2
                       (the register edges R - 1, R and R + 1 and the edges between).
                       PAIR_COUNT, PAIR_DONE and ``irq`` must read 1 only when the report
                       was accepted after R
id                     ID reads 0x7C51_1003 in all 32 bits
=====================  ===================================================================

The report monitor of every run holds ``rpt_valid`` low from E + 1 (from
E + 2 in release 1.2) and takes no handshake after E. The register model
checks ID bits [31:8] on every read. ``report_register_reset`` runs chained
after ``resets+report_reset`` with seed 8, so the bench keeps its 12 runs.

2 Release 1.2's RTL
===================

The three cases alone ran on a copy of the working tree whose rtl/ and RTL
file list are those of commit d8b8bd9 (release 1.2's RTL in the sources),
with ``signoff run signoff/tomcod_csi.toml -j 4 --only design,bench``::

    fail run/test=report_reset,seed=8: BENCH FAIL: core reset at E = A-2 (A = 111422): rpt_valid high at E + 1 (at 101281.689 ns)
    fail run/test=id,seed=7: BENCH FAIL: read of 0x000 returned 7c510103, expected 7c511000 (mask ffffff00) (at 19.998 ns)

``report_register_reset`` passed there, as it must, because release 1.2
already clears the pair toggle under the register reset. With the 12 runs
of the bench, the same copy failed in the two runs that hold the changed
cases::

    fail run/test=registers+id,seed=7: BENCH FAIL: read of 0x000 returned 7c510103, expected 7c511000 (mask ffffff00) (at 19.998 ns)
    fail run/test=resets+report_reset+report_register_reset,seed=8: BENCH FAIL: core reset at E = A-2 (A = 140224): rpt_valid high at E + 1 (at 127462.707 ns)

The first failing step has E one edge before the report is presented. In
release 1.2 the buffer's register still loads at E, so the report appears
at E + 1, inside the reset.

A diagnostic copy of the bench, in which no failure ends the run, went
through all 32 steps of ``report_reset`` on release 1.2's RTL in the
simulator. The results on both releases' RTL are compared in the following
table.

==============================================  ==================  ==================
Figure                                          Release 1.2 RTL     Release 2.0 RTL
==============================================  ==================  ==================
Steps with ``rpt_valid`` high at E + 1          9 of 32             0 of 32
Fourth reports accepted by the port up to E     14                  14
PAIR_COUNT after the 32 steps                   18                  14
ID                                              0x7C51_0103         0x7C51_1003
``report_register_reset``, PAIR_COUNT per step  0, 0, 0, 1, 1       0, 0, 0, 1, 1
==============================================  ==================  ==================

The four extra counts of release 1.2 are the handshakes at E + 1 in the
four steps with E = A - 1, which its report buffer accepted and counted
while the port was already in reset.

3 Release 2.0's RTL
===================

The same three cases on the working tree's RTL passed (``PASS  bench  7 of
7 items passed``), with 14 fourth reports counted over the sweep and
``ID 7c511003: base-layer revision 1, metal revision 0, 3 lanes``. The
whole bench, coverage and mutants ran on the working tree (run cases 2.0),
with ``signoff run signoff/tomcod_csi.toml -j 4 --only
design,bench,coverage,mutants``::

    PASS  design       14 of 14 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 470 s

The run's figures are listed in the following table.

================================  ========  ======
Figure                            Value     Bar
================================  ========  ======
Lines covered                     98.60%    90%
Branches covered                  97.50%    90%
Mutants caught, full draw         86.7%     85%
Mutants caught, control draw      95%       70%
Subband cycles                    22,135    22,600
Simulation time of the 12 runs    8.1 s     40 s
================================  ========  ======

The five survivors (2, 16, 18, 24 and 95) are the same changes that
survived in earlier runs, and the testbench description gives the reason
for each. The draw holds no mutant of the report gate or the pair toggle.
The longer sweep raised the simulation time of the runs from 5.1 s.

4 Mutants of the Changed Logic
==============================

The mutant that drops the pair toggle's clear under the register reset was
made in a copy of the working tree, with the branch
``if (reg_reset_active) pair_done_toggle_q <= 1'b0;`` removed from
``csi_sequencer.sv``. The whole bench on that copy
(``--only design,bench``) failed in one run alone::

    fail run/test=resets+report_reset+report_register_reset,seed=8: BENCH FAIL: PAIR_COUNT after a register reset with A = R: register 0x018 is 00000001, expected 00000000 (mask 0000ffff) (at 736267.048 ns)

At R the mutant's toggle takes the handshake, while the register side
samples the old level at R, so the event reaches PAIR_COUNT at R + 2. At
R - 2 and R - 1 the toggle also moves, but the register side follows it
while still in reset, so both forms count nothing there. In the four-state
simulator the mutant's toggle never leaves its unknown start value, and the
case stops earlier on ``irq x``. That stop comes from the missing
initialization, not from the rule.

Two mutants of the report gate, run in the simulator on ``report_reset``
alone, were caught as well. With ``rpt_valid`` taken from the buffer's
register without the gate, the case stops at ``core reset at E = A-2 (A =
111402): rpt_valid high at E + 1``. With the pop taken from the ungated
register while the port is gated, a report is popped at E + 1 that the port
never showed, and the case stops at ``PAIR_COUNT after a core reset at E =
A-1: register 0x018 is 00000001, expected 00000000``.

5 Not Covered
=============

- A metastable first synchronizer stage, which could make the reset tree
  and the report gate act a cycle apart if they were fed from two
  registers, cannot be shown by a zero-delay simulation. The structure with
  one output register is what guards against it, with the report port's
  output budget at sign-off.
- ``report_register_reset`` checks the values after each step, not the edge
  at which PAIR_DONE changes, and the register reset always lasts exactly
  four register edges.
- The diagnostic figures come from the simulator's runs. The sign-off runs
  ended at the first failure.
- A comment line was added to the testbench after run cases 2.0. The
  design and bench checks alone were run again on the final files and
  passed (``PASS  bench  16 of 16 items passed``). Coverage and mutants were
  not run again, and section 3's figures are those of run cases 2.0.
