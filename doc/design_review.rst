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
reading of the plan later added five cases. Each finding is listed with the
failing case, its severity, the fix and the test or run that covers it.

2 Findings on the Plan
======================

The findings of the first review are given in the following table.

===  =====================================================  ========  ===========================================  =========================================
No.  Failing case                                           Severity  Fix                                          Covered by
===  =====================================================  ========  ===========================================  =========================================
1    An internal reg_clk divider can start one              Serious   reg_clk is a port, divided outside and in    Sign-off timing of the AXI4-Lite ports in
     core cycle out of step with the chip's AXI                       phase, and a generated clock of core_clk     func (slack, constrained)
     master, leaving 152 ps for a 1,061 ps path                       in the SDC
2    Divider reset either stops reg_clk (register           Serious   Divider removed (finding 1); each reset      Bench run test=resets
     reset never sampled) or double-clocks the                        has its own length in its own clock
     registers
3    A gated register whose enable is low during            Moderate  Every clock gate enable includes its         Four-state reset simulation (xcheck);
     reset keeps its start value                                      domain's reset                               gate-level simulation from random starts
4    A one-cycle command is sampled twice, or an            Moderate  Commands and events cross as toggles, the    Bench runs test=registers and test=resets
     event is missed, across the 2:1 crossing                         configuration is latched per pair
5    Serial projection pushes a subband over                Moderate  Continuous dealing across block and          Bench run test=workload,
     22,600 cycles                                                    subband boundaries, projection about 250     FIGURE subband_cycles
                                                                      cycles per subband
6    Schur complement cancels at high SNR and               Moderate  Diagonal and determinant clamps at 1, beams  Cases collinear and the lane's model
     rounds negative                                                  shared by G and X, factored inverse with     comparison
                                                                      its own exponents
7    Scan ports unconstrained in func, functional Moderate            Every port has a delay in every mode         signoff --early and the full run, check
     ports unconstrained in shift                                                                                  constrained, both modes
8    ICG with SE held at 1 leaves registers                 Serious   The flow's SDC leaves scan_en free, only     Full sign-off run, slack for shift at FF
     untimed in shift                                                 sign-off modes set it by case analysis
9    A hand-built trunk leaves gated branches and Serious             The tree builder's tree from a root buffer,  The project's skew and insertion-delay
     reg_clk unbalanced                                               reg_clk balanced to the core tree's mean     script on the routed layout
10   A macro clock pin hung on a leaf slows it              Minor     Macro clock pins on buffers of their own     The skew script
     by 10 to 30 ps
11   Macro area taken from Liberty, not the LEF             Minor     The LEF sizes are used (9,684.8 um2)         The floorplan check script
12   Noise normalized by variance instead of                Minor     Channel estimates arrive whitened, so        The reference model's known-answer case
     standard deviation                                               V^H V is the SNR                             (kat)
13   LANES chosen to come nearest 48,000 cells              Moderate  Not adopted: every lane is real throughput,  The cell count in the synthesis record
     could add a lane only for size                                   and 2 to 4 lanes are accepted
===  =====================================================  ========  ===========================================  =========================================

3 Cases from the Second Reading
===============================

The cases of the second reading, and how the design answers them, are given
in the following table.

===  ===========================================  ========  ===========================================  =========================================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  =========================================
S1   Rounding of the stored inverse drives S_B    Serious   log2 det S_B is clamped at                   Case collinear (rank-1 point pair with
     negative, clamping gives a negative score              max(0, LB - LA), its exact lower bound, so   G_A near 1002 and G_B near 4000), and the
     that wraps in an unsigned accumulator                  the score is at least abs(LA - LB)           lane's comparison with the model
S2   A stalled report port cannot stop the fixed  Serious   Four-entry report buffer, scoring of a pair  Bench run test=stalls (6,000-cycle stall)
     schedule, so a report is changed or lost               starts only when it is empty
S3   A reset of one domain alone makes a toggle   Serious   While either domain is in reset, every       Bench run test=resets (odd number of
     detector see a command or event                        detector takes the current level and gives   earlier commands)
                                                            no pulse
S4   One configuration latch cannot serve two     Moderate  The configuration is latched at the first    Bench run test=mixed
     overlapping pairs                                      beat and kept with the pair's channel slot
S5   Equal scores from rank-2 precoders with the  Moderate  Hypothesis numbering defined, the lowest     Case ties
     same W W^H have no defined winner                      number wins, arithmetic bit-exact
===  ===========================================  ========  ===========================================  =========================================
