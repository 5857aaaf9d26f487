.. ============================================================================
.. eco_cases.rst : the release 1.2 bench cases on both releases' RTL
.. ============================================================================

=========================================
Bench Cases of the Release 1.2 Change
=========================================

1 Cases
=======

The patch's bench (``eco/pair_done.patch``, tb/) adds four cases for the
release 1.2 rule and changes three existing ones. The sign-off command
takes at most 12 bench runs, so each new case is chained after the existing
run on the same subject (``+test=stalls+report_hold``,
``registers+id``, ``resets+report_reset``, ``errors+report_abort``). Each
chained case reseeds, restores the defaults and has its own watchdog, and
also runs alone under its own name. The cases are listed in the following
table.

============  ====================================================================
Case          What it checks
============  ====================================================================
report_hold   The fourth report held back by ``rpt_ready`` for 40 and 41 cycles, so
              that the acceptance falls once in each ``reg_clk`` phase. IRQ_STATUS
              and PAIR_COUNT, read 3 or 4 times during the hold, and ``irq`` must
              not move; PAIR_DONE must change at the first ``reg_clk`` edge after the
              acceptance, and both registers are read back after it
report_abort  ABORT while the fourth report is presented and a second pair waits
              behind it: the report stays, nothing is counted until it is
              accepted, then PAIR_DONE and a PAIR_COUNT of 1. Then ABORT with the
              fourth report behind a presented first one: only the first comes out
              and nothing is counted
report_reset  The core reset swept so that E falls from 6 edges before to 4 after
              the acceptance edge A, with the report taken when presented or one
              cycle later, and from 1 before to 1 after A after a 12 or 13 cycle
              hold, in both ``reg_clk`` phases (32 steps). Each step checks that
              ``rpt_valid`` is low from E + 2, that the report is accepted exactly
              when E is at or after A - 1, and PAIR_COUNT, PAIR_DONE and ``irq``
              after the reset
id            ID reads 0x7C51_0103 in all 32 bits
============  ====================================================================

The existing cases ``stalls`` (PAIR_DONE and PAIR_COUNT stay 0 while the
first pair's reports wait) and ``registers`` (PAIR_DONE at the first
``reg_clk`` edge after each fourth report's acceptance, and ID in all 32
bits) were changed to the 1.2 rule, and the register model of every run
checks ID bits [31:8].

2 Release 1.1's RTL
===================

The four new cases alone, on a copy of the patched bench with release 1.1's
RTL (``signoff run signoff/tomcod_csi.toml --only design,bench -j 4``),
failed with the following lines::

    fail run/test=report_hold,seed=6: BENCH FAIL: PAIR_DONE set while the fourth report waits (IRQ_STATUS read at 22396, presented at 22393)
    fail run/test=id,seed=7: BENCH FAIL: read of 0x000 returned 7c510003, expected 7c510100 (mask ffffff00)
    fail run/test=report_reset,seed=8: BENCH FAIL: PAIR_COUNT after a core reset at E = A-1: register 0x018 is 00000000, expected 00000001 (mask 0000ffff)
    fail run/test=report_abort,seed=9: BENCH FAIL: PAIR_DONE while the fourth report is presented: register 0x010 is 00000001, expected 00000000 (mask 00000001)

With the chained runs, ``stalls`` and ``registers`` fail first on release
1.1 (PAIR_DONE while the first pair's reports wait; the ID read). A
diagnostic copy of ``report_reset`` that prints each step instead of
stopping showed release 1.1 losing the count when E falls at A - 1 and at A:
PAIR_COUNT 15 against 18 fourth reports accepted over the sweep.

3 Patched RTL
=============

The whole patched bench on the patched RTL, ``make bench-eco``
(``signoff run signoff/tomcod_csi_eco.toml --only design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed

The subband figure stays 22,135 cycles. Coverage and mutant figures are
those of the release 1.2 run (``runs/release_1_2.rst``).

4 Decided on the Way
====================

The first form of ``report_reset`` held ``rpt_valid`` low from E + 1, as
a draft of the rule had it, and failed on the patched RTL::

    fail run/test=resets+report_reset,seed=8: BENCH FAIL: rpt_valid high at edge 140219, 1 edges after the synchronized core reset asserted

The patched RTL leaves ``rpt_valid`` as release 1.1 drives it, from the
report buffer's register, which takes the reset at E + 1. Gating it with
the synchronized reset was timed at -196 ps at the port in the metal trial
(``runs/metal_eco.rst``), so the specification states that ``rpt_valid``
falls at E + 1 and that a report accepted at E + 1 counts. The case's
window and its expected acceptance were set to that rule (low from E + 2,
accepted when E >= A - 1). With the window of the draft, the diagnostic
copy showed PAIR_COUNT equal to the reports accepted over all 32 steps on
the patched RTL, the handshake at E + 1 included.

5 Not Covered
=============

- No case accepts a fourth report while the register reset alone is
  asserted (the rule that such reports are not counted).
- The PAIR_DONE edge is pinned in ``report_hold`` and ``registers`` only;
  ``report_abort`` checks the values after the acceptance, not the edge.
- The reads during the hold in ``report_hold`` are blocking reads, so no
  read falls on the event's own edge; the edge is taken from ``irq``.
- In the sweep's unheld steps the presentation cycle comes from the
  interface's timing rule; only the steps in which the report is taken
  confirm it.
