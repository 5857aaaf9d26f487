.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

==========================
Tomcod-CSI Design Review
==========================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
reading of the plan later added five cases, and the releases 1.2, 2.0,
3.0, 3.0.1, 4.0 and 5.0 added the cases of their changes. Each finding is listed with the
failing case, its severity, the fix and the test or run that covers it.

2 Findings on the Plan
======================

The findings of the first review are given in the following table.

===  =====================================================  ========  ===========================================  ==================================================
No.  Failing case                                           Severity  Fix                                          Covered by
===  =====================================================  ========  ===========================================  ==================================================
1    An internal reg_clk divider can start one              Serious   reg_clk is a port, divided outside and in    Run release, sign-off checks slack, sdc and
     core cycle out of step with the chip's AXI                       phase, and a generated clock of core_clk     constrained in func, which time the AXI4-Lite
     master, leaving 152 ps for a 1,061 ps path                       in the SDC                                   ports against reg_clk generated at its port
2    Divider reset either stops reg_clk (register           Serious   Divider removed (finding 1); each reset      Bench run resets: both resets released in one
     reset never sampled) or double-clocks the                        has its own length in its own clock          cycle, each alone in mid-traffic, an access in
     registers                                                                                                     the first cycle after each release, and a sweep
                                                                                                                   of each reset and both around a START with
                                                                                                                   pulses of exactly 4 edges of their own clock
3    A gated register whose enable is low during            Moderate  Every clock gate enable includes its         Four-state reset check (xcheck) and sign-off
     reset keeps its start value                                      domain's reset                               gatesim of every bench run on the synthesized
                                                                                                                   and final netlists from three random starts
                                                                                                                   and all ones, both in run release
4    A one-cycle command is sampled twice, or an            Moderate  Commands and events cross as toggles, the    Bench runs registers and resets: PAIR_COUNT,
     event is missed, across the 2:1 crossing                         configuration is latched per pair            ERROR_COUNT and IRQ_STATUS must match the
                                                                                                                   pairs and errors sent, START twice and START
                                                                                                                   with ABORT act as specified, and a register
                                                                                                                   reset in mid-pair leaves its reports unchanged
5    Serial projection pushes a subband over                Moderate  Continuous dealing across block and          Bench run workload, FIGURE subband_cycles,
     22,600 cycles                                                    subband boundaries, projection about 250     held to 22,600 by the sign-off goals check
                                                                      cycles per subband                           (run release)
6    Schur complement cancels at high SNR and               Moderate  Diagonal and determinant clamps at 1, beams  Bench runs collinear (orthogonal layers at
     rounds negative                                                  shared by G and X, factored inverse with     about 45 dB, B near A) and extremes (B in A's
                                                                      its own exponents                            span at 45 and 40 dB), whose reports must equal
                                                                                                                   the reference model's
7    Scan ports unconstrained in func, functional           Moderate  Every port has a delay in every mode         Early sign-off in make ci, and run release,
     ports unconstrained in shift                                                                                  check constrained in func and shift
8    ICG with SE held at 1 leaves registers                 Serious   The flow's SDC leaves scan_en free, only     Run release, sign-off check slack, hold in
     untimed in shift                                                 sign-off modes set it by case analysis       shift at FF
9    A hand-built trunk leaves gated branches and           Serious   The tree builder's tree from a root buffer,  The project's clock-tree check on the routed
     reg_clk unbalanced                                               reg_clk balanced to the core tree's mean     layout of run release (insertion, skew and
                                                                                                                   crossing skew at SS, TT and FF)
10   A macro clock pin hung on a leaf slows it              Minor     Macro clock pins on buffers of their own     The project's clock-tree check of run release,
     by 10 to 30 ps                                                                                                which counts the nine macro clock pins among
                                                                                                                   the core_clk sinks
11   Macro area taken from Liberty, not the LEF             Minor     The LEF sizes are used (9,684.8 um2)         The floorplan check in make ci and the
                                                                                                                   project's utilization check of run release, both
                                                                                                                   on LEF footprints
12   Noise normalized by variance instead of                Minor     Channel estimates arrive whitened, so        Case kat, whose winners and scores the case
     standard deviation                                               V^H V is the SNR                             generator checks against the closed form, and
                                                                                                                   bench run kat
13   LANES chosen to come nearest 48,000 cells              Moderate  Not adopted: every lane is real throughput,  The run record First Synthesis (cells for
     could add a lane only for size                                   and 2 to 4 lanes are accepted                each lane count)
===  =====================================================  ========  ===========================================  ==================================================

3 Cases from the Second Reading
===============================

The cases of the second reading, and how the design answers them, are given
in the following table.

===  ===========================================  ========  ===========================================  ==================================================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==================================================
S1   Rounding of the stored inverse drives S_B    Serious   log2 det S_B is clamped at                   Bench run collinear (first pair rank 1 with G_A
     negative, clamping gives a negative score              max(0, LB - LA), its exact lower bound, so   near 1002 and G_B near 4000), whose reports
     that wraps in an unsigned accumulator                  the score is at least abs(LA - LB)           must equal the reference model's
S2   A stalled report port cannot stop the fixed  Serious   Four-entry report buffer, scoring of a pair  Bench run stalls: reports held at least 6,000
     schedule, so a report is changed or lost               starts only when it is empty                 cycles and until both channel slots are full,
                                                                                                         no report accepted while held, then every
                                                                                                         report checked under back-pressure, and select's
                                                                                                         assertion that the buffer never overflows
S3   A reset of one domain alone makes a toggle   Serious   While either domain is in reset, every       Bench run resets: an odd number of earlier
     detector see a command or event                        detector takes the current level and gives   stream errors before each reset alone, and no
                                                            no pulse                                     IRQ_STATUS bit or count after it
S4   One configuration latch cannot serve two     Moderate  The configuration is latched at the first    Bench run mixed (the next pair's CONFIG
     overlapping pairs                                      beat and kept with the pair's channel slot   written while the previous pair streams), and
                                                                                                         a register reset in mid-pair in run resets
S5   Equal scores from rank-2 precoders with the  Moderate  Hypothesis numbering defined, the lowest     Case ties, whose generator checks that tied
     same W W^H have no defined winner                      number wins, arithmetic bit-exact            siblings score alike and the lower index is
                                                                                                         reported, and bench run ties
===  ===========================================  ========  ===========================================  ==================================================

4 Cases of the Release 1.2 Change
=================================

The metal-only change of release 1.2 (PAIR_DONE on the acceptance of a
pair's fourth report) was reviewed in the same way, against the requirements,
the change and the released design. Back-pressure across pairs, ABORT with a
presented report, the register reset alone and the size of the patch held.
The three cases that failed, and how the change answers them, are given in
the following table.

===  ===========================================  ========  ===========================================  ==================================================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==================================================
E1   A new path from rpt_ready into the pair      Serious   The stage-margin check stays the base        The metal stage's pin timing (make metal-timing)
     toggle that meets sign-off at +20 ps would             flow's and runs on the base layout. The      in both modes at SS and FF, and the ECO's
     read as drift in the stage-margin check,               ECO's new paths are timed in the stage       sign-off run, compared path by path in
     which compares the base's stages                       before sign-off, at sign-off's bar plus      runs/metal_eco.rst. The acceptance path met
                                                            7 ps (setup) and 3 ps (hold), at every       +63.7 ps in the stage at func SS, so the spare
                                                            changed pin and over the whole design        flop fallback was not needed
E2   A fourth report accepted in the cycles       Serious   The pair toggle is cleared by the register   Bench case report_reset: E swept from 6 edges
     around a core reset is never counted:                  reset alone and the register side no         before to 4 after the handshake, and 1 before
     the toggle is reset, or its event masked               longer masks it with the core reset, so      to 1 after a held report, in both reg_clk
     by core_reset_active at every later                    every accepted fourth report counts. The     phases; PAIR_COUNT must equal the fourth reports
     register-side sample                                   offered gate of rpt_valid with the           accepted. It fails on release 1.1 at E = A - 1
                                                            synchronized reset was timed at -196 ps at   and passes on release 1.2
                                                            the port, since the reset tree reaches
                                                            select 760 ps after the clock, so rpt_valid
                                                            falls at E + 1 as before, and a report
                                                            accepted at E + 1 counts
E3   Release figures recorded in a tree other     Moderate  The figures of both configurations are       The release 1.2 record (runs/release_1_2.rst)
     than the one judged, so that --release on              recorded on a candidate and committed
     the ECO configuration has none to compare              before the release commit, and --release
                                                            is then run on a clean checkout of it
===  ===========================================  ========  ===========================================  ==================================================

5 Cases of the Release 2.0 Change
=================================

Release 2.0 builds new base layers with release 1.2's function in the
sources, gates ``rpt_valid`` with the synchronized core reset and mends the
limits of release 1.1's base layers (integration notes, section 9.4). Its
change was reviewed against the requirements and release 1.2 before the RTL
and flow changes. The cases that failed, and how release 2.0 answers them,
are given in the following table.

===  ===========================================  ========  ===========================================  ==================================================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==================================================
F1   A second copy of the core reset              Serious   One synchronizer output register drives the  The single-register structure in the placed
     synchronizer's output register beside                  reset tree and, through a buffered branch    netlist, the core reset sweep of bench case
     select, fed from the first stage, can                  of its own, the gate of ``rpt_valid`` and    report_reset (rpt_valid and PAIR_COUNT checked in
     resolve a cycle apart from the tree's                  the report buffer's pop, so the port and     every swept cycle, both reg_clk phases), and the
     register: the core resets at E while the               the internal handshake see the same reset.   report port's output budget at sign-off (slack
     gate closes at E + 1, or rpt_valid falls               The register moves toward the core's         check, mode func)
     at E - 1 with no handshake. No                         centre, so that the branch reaches the gate
     simulation shows it                                    early in the cycle
F2   A register-reset case cannot fail on         Moderate  Kept as a coverage case at the register      Bench case report_reset (register reset edges
     release 1.2, which already clears the                  edges R - 1, R and R + 1, with the mutant    R - 1, R and R + 1), and the mutant that drops the
     pair toggle under the register reset                   that drops the clear named as killed by it   toggle's clear, killed (testbench description)
F3   Removing a reg_clk spare flop fails the      Moderate  The spare check reports reg_clk reach as an  The spare check on a copy of the layout with the
     released spare check anyway, so it shows               item of its own, from the flops whose CLK    reg_clk spare flop nearest one reg_clk register
     nothing about reg_clk reach                            is a reg_clk leaf                            moved to a core_clk leaf, every cluster complete
F4   The metal stage cannot run on a base         Moderate  The base digest, the change file, the        The metal stage's correlation run on release
     other than release 1.1's while its                     source patch and the ECO's sign-off          2.0's layout (wire correlation document)
     digest, change file and configuration                  configuration are make variables
     are fixed files
F5   Means matched at the clock tree stage        Serious   reg_clk's root delay is set from the         The project's clock-tree check on the routed
     give about 24 ps of crossing skew after                crossing registers' arrivals on the built    layout at SS, TT and FF (own crossing skew at most
     routing                                                core tree, led by the measured drift from    20 ps)
                                                            the tree stage to the routed layout, in
                                                            steps of a few ps
===  ===========================================  ========  ===========================================  ==================================================

6 Cases of the Release 3.0 Change
=================================

Release 3.0 builds new base layers closed with ``core_clk`` at 833 ps and
``reg_clk`` at 1,666 ps, and signs that one layout off in two
configurations: the 1.2 GHz grade (``tomcod_csi_1200``) and the 1.1 GHz
product (``tomcod_csi``). Its change was reviewed against the requirements
and release 2.0 before the constraint and flow changes. The cases that
failed, and how release 3.0 answers them, are given in the following table.

===  ===========================================  ========  ===========================================  ==================================================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==================================================
G1   The flow's own checks and the timing ECO     Serious   A make variable names the configuration      The stage-margin check and the timing ECO's
     read the product's sign-off run at 909 ps,             whose sign-off run the stage-margin check,   no-change run, both on the grade's sign-off run
     so every drift reads about 76 ps low and               the layer RC endpoints, the timing ECO, the
     the timing ECO changes nothing while the               boundary and the closure path tables read;
     grade fails                                            it names the grade
G2   A metal-only change at 833 ps has only LVT   Serious   Each spare cluster also holds SLVT gates     The spare check's items on the new mix, and a
     xp5 gates and RVT flops: release 1.2's                 and flops of x1 drive or more, counted in    trial metal change of release 1.2's kind timed at
     change (+64.5 ps at 909 ps) lands near                 the SLVT share; the reg_clk spare flops      833 ps with the metal stage's reserves
     -11.5 ps                                               stay
G3   The crossing-skew aim reuses release 2.0's   Moderate  The reg_clk lead is measured on a 3.0        The own clock-tree check's crossing skew at SS,
     8.1 ps lead, which left 1.8 ps under the               trial with the bounded core tree             TT and FF (at most 20 ps), with the reserve
     20 ps limit                                                                                         recorded
G4   The last setup repair at global route is     Serious   Hold repair runs after the last setup        Sign-off hold slack of at least 5 ps in each mode
     not followed by hold repair, so an SLVT                repair at global route                       at SS and FF, in both configurations
     swap on a lane multiplier's scan hop can
     take its +12.5 ps hold slack near 5.7 ps
G5   The period cannot be set per                 Moderate  The mode tables leave the common file: each  The sdc check of both configurations' sign-off
     configuration through the common mode                  configuration's own file sets the func       runs; the constraints stop with an error when the
     tables, since an included file cannot be               period by a variable, which the constraints  variable is unset
     overridden                                             require
===  ===========================================  ========  ===========================================  ==================================================

7 Cases of the Release 3.0.1 Correction
=======================================

Release 3.0.1 signs the grade off on release 3.0's layout with a design
file of its own. Its change was reviewed against the sign-off command's
power check and the metal-only stage before the configuration changed. The
cases are given in the following table.

===  ===========================================  ========  ===========================================  ==================================================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==================================================
H1   The grade's configuration read the           Serious   The grade's configuration names a design     The grade's power and IR drop checks passing in
     product's clock targets (design.json,                  file of its own, design.json with            the release runs (power item period/reg_clk), and
     0.909 and 1.818 ns), so the power check                ``core_clk`` at 0.833 ns and ``reg_clk`` at  the design file check of ``make ci`` and ``make
     took the generated ``reg_clk`` at 1.818 ns,            1.666 ns, written by a generator from        checks``, seen to fail on a bad input
     refused the grade's workload and IR drop               design.json and compared with it by a check
     did not run
H2   The metal-only stage's source copy holds     Moderate  The copy gets a grade design file written    A ``signoff run --only power`` of the metal
     only the product's design file, so a grade             the same way from its own design.json, and   stage's grade configuration on the empty change,
     configuration of that stage would read the             the check covers it (``make checks-eco``)    whose power item accepts the grade's workload
     product's targets again, or the root's
     grade file with the unpatched RTL
===  ===========================================  ========  ===========================================  ==================================================

8 Cases of the Release 4.0 Change
=================================

Release 4.0 is new base layers with release 3.0.1's function, with the
workload power brought down by clock gates in the SRAM wrappers and over
the lanes' wide enable registers. Its change was reviewed against release
3.0.1's RTL, clock stage and mutant record before the RTL changed. The
cases are given in the following table.

===  ===========================================  ========  ===========================================  ==================================================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==================================================
J1   The full mutant draw catches 26 of 30, the   Serious   Every register under a new gate keeps its    The mutant check run on 4.0's RTL before the
     fewest that the 85% bar allows, and the                own enable, so a gate enable stuck at 1      layout work (its own run), and the release runs'
     locked bench admits no new test. A group               changes no register, and a macro gate stuck  mutant check; a new survivor is listed in
     gate that replaced a register's own enable             at 1 changes only idle RAM pins              signoff/pending
     would let a gate enable stuck at 1 load
     values that the next item overwrites
J2   The clock stage's macro step climbs from     Moderate  The clock stage takes each wrapper's gate    The clock stage's record (insertion at the tree
     the macro buffer to the mean arrival but               and macro buffer off the tree together and   stage and routed), core_clk insertion at most 330
     stops at a clock gate, so with a gate in               hangs the gate's clock pin from the climbed  ps and hold of at least 5 ps in each mode at
     the wrapper the macro pins land a gate                 net; the gate's delay is budgeted in the     sign-off
     delay late: macro input hold near +2 ps at             insertion bound and in the macro inputs'
     FF and insertion near the bound                        hold. Replaced after the 4.0 trials: the
                                                            gate stays on the tree, and the builder
                                                            balances it with the time behind it
J3   Wrapper input registers that load only on    Moderate  Only the address and write data registers    The power report by macro, in which each macro's
     a request would hold ``ce_q`` at 1 after               take the request as their enable; ``ce_q``,  clock pin power follows its access duty
     the first access, keep the gate open in                ``we_q`` and ``read_q`` load in every cycle
     every cycle and lose the saving with no
     test to see it
===  ===========================================  ========  ===========================================  ==================================================

The mutant check on 4.0's RTL (run "mutants 4.0c") caught 26 of 30 of the
full draw and 19 of 20 of the control draw in both configurations. One
survivor is new, lane 2's ``stage2_s2_exponent`` bit 4 stuck at 1, a
weakness of the locked bench that no gate causes, and it is listed in
``signoff/pending``. The case expected a new survivor to take the draw
under its 85% bar and leave the release unsigned. The draw still meets
the bar, because release 3.0's projection gate survivor is no longer in
it, so sign-off's mutant check passes while the listed survivor stays
open. The wrapper gates
balanced by the tree builder gave 316.1 ps of insertion and hold of +10.4
ps in each mode at FF (J2), and each macro's clock pin power equals its
access duty times its ungated figure (J3, ``runs/power_4_0.rst``).

9 Cases of the Release 5.0 Change
=================================

Release 5.0 replaces the score path's inverse square roots, whitening and
Schur accumulation with the exact numerator of section 3.6 of the
specification. The new arithmetic was reviewed against its text and the
reference model before the lane was finished, and the search for inputs
that break its error bound was run again after each fix. The cases are given
in the following table.

===  ===========================================  ========  ===========================================  ==================================================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==================================================
K1   With beam shifts above the fitted ones,      Serious   U1 takes F = max(16, eP + eO) fractional     Case shifts, first and second pairs (BSA and
     which CONFIG accepts, U1 with 16                       bits, so its smallest term stays an          BSB 12 and 12, 8 and 15), whose reports must
     fractional bits loses its smallest term                integer, and its float exponent is lowered   equal the model's and be best hypotheses in
     2^(16 - eP - eO): A with ports 0 and 2                 by F - 16                                    double precision
     opposed, B on port 0, BSA = BSB = 12, gives
     (2,2) 1.00 bit where the formula gives
     34.29
K2   After K1, a (2,2) hypothesis with beam       Serious   Every float is normalized to 30 magnitude    Case shifts, third pair (BSA 15, BSB 12)
     shifts 15 and 12 and A's rank-2 layers                 bits (negative exponent if it is small),
     nearly coinciding scores 30 bits low: a                so the largest exponent among an entry's
     Z float with a small mantissa took the                 terms marks its largest term
     largest exponent, and the alignment
     floored the D U1 term, which carries the
     difference
K3   Section 9 gave (1,1) a bound of 0.002 bits   Minor     rO = 1 takes its own eta (2^-28), and the    Specification, section 9
     that its own formula does not give                     figures follow from it
K4   Section 9 said that only the second          Minor     The text names every rounding (fl of U1      Specification, section 9
     elimination and the normalization round,               and Z, D, the alignment and the
     and its per-entry figure fails in the                  normalization) and bounds the normalized
     normalization                                          error against det S_O
K5   "Every winner disagreement comes from beam   Minor     The sentence is limited to the table's       Specification, section 9
     quantization" is false: a (2,2) pair with              cases, and a winner can give up twice the
     BSA 5 and BSB 6 gives up 0.0026 bits to                bound
     the arithmetic alone
K6   Section 3.6 used u and x for two things      Minor     U1's float is (m1, x1), Z's (zm, zx), an     Specification, section 3.6
     each                                                   entry of U (mU, E)
K7   Section 8.4's lane group table and the       Minor     Groups and edges from the new lane, and      Specification, section 8.4; interface section
     report timing described release 4.0's                  the timing rule from the new projection      4 held by the bench's report-cycle check
     lane and projection                                    (244 N + 23 to the first item)
K8   dm[1:0] is stored and never read             Minor     Listed                                       Specification, known limits
===  ===========================================  ========  ===========================================  ==================================================

The bound of section 9 was searched with 5,400 adversarial trials at fitted
beam shifts (Rayleigh, plane waves, B in or equal to A's span, one port, full
scale, zero points, coinciding polarizations, small integers) without an
excess, and the searches with beam shifts 11 to 15 that found K1 and K2 ran
again after both fixes, 600 trials over five channel kinds, without an
excess.
