.. ============================================================================
.. specification.rst : Tomcod-CSI block specification
.. ============================================================================

==========================
Tomcod-CSI Specification
==========================

1 Design
========

Tomcod-CSI searches the joint-transmission hypotheses of two transmission
points (A and B) for a handset modem with four receive antennas. For each
pair of channel measurement resources it scores every combination of the two
points' NR Type I single-panel precoders (4 CSI-RS ports, N1 = 2, N2 = 1,
O1 = 4, codebook mode 1) and ranks, per subband, and reports the best
hypothesis of each of the four rank combinations. Each point has 32 rank-1
and 32 rank-2 precoders, so there are 4,096 joint hypotheses.

The score of a hypothesis is the sum of both points' MMSE-receiver capacities,
each point treating the other's layers as interference. The channel estimates
arrive whitened, so that V\ :sup:`H` V of a received layer matrix is its SNR.
With G\ :sub:`A` = I + V\ :sub:`A`\ :sup:`H` V\ :sub:`A`,
G\ :sub:`B` = I + V\ :sub:`B`\ :sup:`H` V\ :sub:`B` and
X = V\ :sub:`A`\ :sup:`H` V\ :sub:`B`, the sum capacity is::

    C = log2 det G_A + 2 log2 det S_B - log2 det G_B
    S_B = G_B - X^H G_A^-1 X

The block is one flat level, ``tomcod_csi``, with nine single-port SRAM
macros. It comes in two speed bins from one layout: the 1.1 GHz product
(core clock 909 ps) and the 1.2 GHz grade (833 ps). The AXI4-Lite register
clock runs at half the core clock (550 or 600 MHz), divided outside the
block and in phase with the core clock.

2 Hypotheses and Numbering
==========================

2.1 Precoders
-------------

The beam vector of beam l (0 to 7) is v\ :sub:`l` = [1, w\ :sub:`l`] with
w\ :sub:`l` = e\ :sup:`j pi l / 4`. Ports 0 and 1 form polarization 0 and
ports 2 and 3 polarization 1. A precoder of point P is identified by its rank
r (1 or 2) and its index i (0 to 31) as in the following table.

========  ==========================  ===============================  ==================
Rank      Index fields                Layer columns (before scaling)   Scaling
========  ==========================  ===============================  ==================
1         l = i[4:2], n = i[1:0]      [v_l ; j^n v_l]                  1/2
2         l = i[4:2], m = i[1], n =   [v_l ; j^n v_l] and              1/(2 sqrt 2)
          i[0]                        [v_l' ; -j^n v_l'],
                                      l' = (l + 4m) mod 8
========  ==========================  ===============================  ==================

The precoder code is p = 32 (r - 1) + i, six bits.

2.2 Rank Combinations and Hypotheses
------------------------------------

The rank combination c = 2 (r\ :sub:`A` - 1) + (r\ :sub:`B` - 1) is processed
in the order 0 (1,1), 1 (1,2), 2 (2,1), 3 (2,2). Within a combination the
hypothesis number is h = 32 i\ :sub:`A` + i\ :sub:`B` (0 to 1,023). Block b
(0 to 15) holds the hypotheses 64 b to 64 b + 63.

Among equal accumulated scores the lowest hypothesis number is reported.
The rank-2 precoders with m = 0 and n = 0 or 1 have the same W W\ :sup:`H`,
so their exact scores are equal on every channel. Their fixed-point scores
are often equal and can differ in the last bits, and the rule then applies to
the fixed-point sums.

3 Arithmetic
============

All values are two's complement or unsigned integers. ``x >>> n`` is an
arithmetic shift right (rounding toward minus infinity), ``sat(x, w)`` clamps
x to the signed w-bit range, ``usat(x, w)`` to the unsigned w-bit range, and
``bitlen(x)`` is the position of the leading one plus one (``bitlen(0)`` is
0). ``shift(x, n)`` is ``x << n`` for n >= 0 and ``x >>> -n`` otherwise.
The reference model (``model/csi_model.py``) implements these steps and is
bit-exact with the RTL.

3.1 Channel
-----------

A channel coefficient H[r][q] (receive antenna r, port q) is a complex number
with signed 16-bit I and Q. Its real value is the integer times 2\ :sup:`-6`.

3.2 Beams
---------

For point P, subband s, polarization g and beam l, the beam element of
receive antenna r is formed from h0 = H[r][2g] and h1 = H[r][2g+1]::

    (wc, ws) = W[l], W = (32768,0) (23170,23170) (0,32768) (-23170,23170)
                         (-32768,0) (-23170,-23170) (0,-32768) (23170,-23170)
    ure = 32768 h0.re + wc h1.re - ws h1.im
    uim = 32768 h0.im + wc h1.im + ws h1.re
    b.re = sat((ure + 2^(14+BS)) >>> (15+BS)), clamped to -127..127
    b.im = likewise from uim

BS is the point's beam shift (0 to 15) from its pair configuration, so a beam
LSB is worth 2\ :sup:`BS-6`. The value -128 is never produced.

3.3 Layer Columns and Gram Block
--------------------------------

A layer column a (four complex elements, 9-bit components) is
a[r] = b\ :sub:`0`\ [r] + phi b\ :sub:`1`\ [r], with b\ :sub:`0` and
b\ :sub:`1` the beams of the layer's beam index in polarizations 0 and 1 and
phi = j\ :sup:`n` for layer 1 and -j\ :sup:`n` for layer 2. The raw Gram block
Q = A\ :sup:`H` A is exact: q11 and q22 are unsigned 19-bit, q12 is complex
with signed 20-bit parts (q12 = sum over r of conj(a1[r]) a2[r]). For rank 1
only q11 exists.

The real Gram block is G = I + 2\ :sup:`e` Q with e = 2 BS - 12 - k, where
k = 2 for rank 1 and 3 for rank 2.

3.4 Projection Factors
----------------------

With M = Q + 2\ :sup:`-e` I, G = 2\ :sup:`e` M. Projection stores, for each
precoder, q11, log2 det G and, for rank 2, q12 and det M as a 32-bit float.
The fixed-point M has 16 fractional bits, m11 = (q11 << 16) + 2\ :sup:`16-e`,
and the exact determinant has 32::

    detq = q11 q22 - q12.re^2 - q12.im^2                 (exact, >= 0)
    det  = (detq << 32) + ((q11 + q22) << (32 - e)) + (1 << (32 - 2e))

The stored values are::

    L   = usat(e 2048 + LOG2(m11) - 16 * 2048, 17)       (rank 1)
    L   = usat(2e 2048 + LOG2(det) - 32 * 2048, 17)      (rank 2)
    dp  = bitlen(det) - 1;  dm = shift(det, 31 - dp)     (rank 2, bit 31 of dm is 1)

L is log2 det G with 11 fractional bits. It never saturates for a legal
input, so LOG2(det) = L - 2e 2048 + 32 * 2048 exactly.

3.5 Log2
--------

For an integer v >= 1, with p = bitlen(v) - 1, t = shift(v, 16 - p) & 65535,
f = t >> 8 and g = t & 255::

    LOG2(v) = 2048 p + LT[f] + ((DT[f] g + 128) >> 8)
    LT[f] = round(2048 log2(1 + f / 256)),  DT[f] = LT[f + 1] - LT[f],  LT[256] = 2048

LT and DT (5 to 12) are generated into ``rtl/csi_tables_pkg.sv`` by
``model/gen_tables.py``. LOG2 of a power of two is exact.

3.6 Scoring Lane
----------------

For a hypothesis with columns a\ :sub:`A,i` (i < r\ :sub:`A`) and
a\ :sub:`B,j` (j < r\ :sub:`B`) of subband s, the lane forms the cross term
x\ :sub:`ij` = sum over r of conj(a\ :sub:`A,i`\ [r]) a\ :sub:`B,j`\ [r]
(exact, 20-bit parts). By det G\ :sub:`A` det S\ :sub:`B` =
det G\ :sub:`B` det S\ :sub:`A`, the score of section 1 is also
L\ :sub:`P` + 2 log2 det S\ :sub:`O` - L\ :sub:`O` for either assignment of
a pivot point P, whose Gram block is inverted, and the other point O. The
lane takes P = B for rank combination (2,1) and P = A otherwise, so that the
pivot has a rank-1 layer wherever a point of rank 1 exists. The values of the
pivot and the other point are given in the following table.

=========  =====================  ==============================================  =========
Roles      q11P, eP, LP           qO (11, 22, 12), eO, LO, rO                     y_j
=========  =====================  ==============================================  =========
P = A      A's q11 (word 0), eA,  B's Gram block (3.3), eB, LB, rB                x_1j
           LA
P = B      B's q11 (word 0), eB,  A's q11 (word 0), \|a_A,2\|\ :sup:`2`, A's      conj(x_j1)
           LB                     q12 (words 1 and 2), eA, LA, 2
=========  =====================  ==============================================  =========

The exact numerator of S\ :sub:`O` after the elimination of the pivot's first
layer has F = max(16, eP + eO) fractional bits, so that its smallest term is
an integer. For j <= k < rO, taking the parts of the off-diagonal entry
separately::

    U1_jj    = ((q11P qO_jj - |y_j|^2) << F) + (qO_jj << (F - eP))
               + (q11P << (F - eO)) + (1 << (F - eP - eO))
    U1_12.re = ((q11P qO_12.re - Re(conj(y_1) y_2)) << F) + shift(qO_12.re, F - eP)
    U1_12.im = ((q11P qO_12.im - Im(conj(y_1) y_2)) << F) + shift(qO_12.im, F - eP)
    LM       = LOG2((q11P << 16) + 2^(16 - eP))

Floats are (m, x) worth m 2\ :sup:`x`, with ``fl(v) = (shift(v, -s), s)``,
s = sbitlen(v) - 30, where sbitlen(v) is bitlen(v) for v >= 0 and
bitlen(-v - 1) otherwise. Every mantissa but that of zero therefore has
exactly 30 magnitude bits and its sign, s is negative for a small value, and
the exponent of a product of floats ranks it by size. Each U1
entry becomes (m1, x1) with (m1, s) = fl(U1 entry) and x1 = s - (F - 16),
its value in units of 2\ :sup:`-16`. For rank combination (2,2) the pivot's
second layer is eliminated as well, with the exact values::

    Z_j = ((q11A x_2j - conj(q12A) x_1j) << 16) + shift(x_2j, 16 - eA)
    (zm_j, zx_j) = fl(Z_j) per part
    (D, Dx) = (dm >> 2, dp - 29)
    LD  = LM + LA - 2 eA 2048 + 32 * 2048

and for a rank-1 pivot (D, Dx) = (2\ :sup:`29`, 3), there is no Z and
LD = LM + 32 * 2048. Each entry of U = D U1 - conj(Z) Z 2\ :sup:`16` is a
sum of terms, each a product and its exponent::

    D m1                     at Dx + x1
    - zm_j.re zm_k.re        at zx_j.re + zx_k.re + 16     (diagonal and 12.re)
    - zm_j.im zm_k.im        at zx_j.im + zx_k.im + 16     (diagonal and 12.re)
    - zm_1.re zm_2.im        at zx_1.re + zx_2.im + 16     (12.im)
    + zm_1.im zm_2.re        at zx_1.im + zx_2.re + 16     (12.im)

With E the largest exponent of an entry's terms, the entry is (mU, E) with
mU the sum of term >>> (E - exponent). The log of det U is::

    rO = 1:  LU = LOG2(mU11) + 2048 E11
    rO = 2:  n  = max over U11, U22 of (bitlen(max(mU, 0)) + E) - 30
             a  = max(shift(mU11, E11 - n), 0),  b likewise from U22
             c  = sat(shift(mU12, E12 - n), 31) per part
             LU = LOG2(a b - c.re^2 - c.im^2) + 2n 2048

LU is undefined where the argument of its LOG2 is below 1. The clamps and the
score are::

    LS    = LU - rO LD + rO eO 2048        (0 where LU is undefined)
    LS    = max(LS, 0, LO - LP)
    score = usat(LP + 2 LS - LO, 18)                     (u7.11)

The lower bound LO - LP holds exactly, because each point's own capacity is
at least zero, and with it the score is at least the magnitude of LP - LO,
so rounding never makes it negative.

3.7 Accumulation and Selection
------------------------------

The accumulated score of a hypothesis over the subbands is the saturating sum
of its subband scores in an unsigned 21-bit word (u10.11). For each rank
combination the hypothesis with the greatest accumulated score is reported,
and the lowest hypothesis number among equals.

4 Schedule
==========

A pair is processed in two phases. Projection reads the pair's channel slot,
writes 8 beams per polarization and subband into the beam banks and 3 words
per precoder and subband into the covariance stores. Scoring then deals the
hypothesis-subbands to the lanes in the order combination, block, subband,
hypothesis (fastest), as one continuous stream. In every 16-cycle frame each
lane takes one item, lane i the i-th of the frame. Lane i reads its operands
in cycles 4i to 4i + 2 of the frame, so its scores leave at a fixed offset
and never meet another lane's at select.

The throughput target is at most 22,600 cycles per subband per pair, measured
by the bench as ``FIGURE subband_cycles``. With LANES = 3 the lanes take
4,096 x 16 / 3 = 21,846 cycles per subband, and projection about 250. The
bench's workload takes 22,135 cycles, which is 20.12 us per subband at
909 ps and 18.44 us at 833 ps, against the grade's 18.83 us.

Ingest of the next pairs (up to two channel slots) overlaps projection and
scoring. Projection of a pair starts when the previous pair has left the
lanes, and scoring starts only when the report buffer is empty.

5 Memories
==========

The memories and their word layouts are given in the following table.

==================  ===================  =====  ===========================================
Store               Macro                Count  Word and address
==================  ===================  =====  ===========================================
Channel store P     fakeram_256x64       2      Address 128 slot + 8 s + 2 r + h; word
                                                {Q[2h+1], I[2h+1], Q[2h], I[2h]} of
                                                antenna r, 16 bits each
Beam bank (P, g)    fakeram7_128x64      4      Address 8 s + l; element r in bits
                                                [16r+15:16r] as {Q[7:0], I[7:0]}
Covariance store P  fakeram7_2048x39     2      Address 3 (64 s + p) + w; word 0
                                                {L, q11, 3'b0}, word 1 {q12.re,
                                                dm[30:12]}, word 2 {q12.im, dm[11:0],
                                                dp[6:0]}, words 1 and 2 zero for
                                                rank 1
Accumulator         fakeram7_64x21       1      Address h mod 64; accumulated score
==================  ===================  =====  ===========================================

6 Configuration
===============

The configuration register (NSB, BSA, BSB) is sampled at the first accepted
beat of each pair and kept with the pair's channel slot. That copy governs the
pair's ingest, projection, scoring and report, whatever is written later.

7 Resets
========

Each clock domain has its own reset input, asynchronous at the port and
synchronized in its own domain by a two-stage synchronizer. The minimum
asserted length is 4 cycles of the domain's own clock for both
``core_rst_n`` and ``reg_rst_n``.

The output register of each synchronizer drives its domain's reset tree. In
the core domain the same register also drives a buffered branch of its own
(``csi_reset_branch``), which gates ``rpt_valid`` and the report buffer's pop
in select. The port and the pop therefore see the reset at the same edge, and
no report is taken that the port did not show. The branch is driven by that
register itself and never by a copy of it, because a copy fed from the first
synchronizer stage can resolve one cycle apart from it.

A core reset alone clears the core: both channel slots, projection, the lanes,
select and the report buffer. ``ch_ready`` and ``rpt_valid`` are low from the
edge at which the synchronized core reset asserts, the reports still in the
buffer are discarded, and the core is idle (not running) after the release.
The register file keeps its contents.

A register reset alone returns every register to its reset value and clears
the AXI4-Lite channels. The core goes on with its current pairs and their
latched configurations, and stays running or idle as it was.

Neither reset creates a command or an event. While either domain is in reset,
the start, abort and stream-error detectors take the current level of their
toggles and give no pulse. The pair-done toggle carries the register file's
count. It is cleared only by the register reset and is kept through a core
reset, so a fourth report accepted up to the edge at which the core reset
asserts is counted. The cycles of these rules at the ports are given in the
interface document, section 7.

8 Units
=======

8.1 Structure
-------------

The units are listed in the following table, in data-flow order from the west
edge to the east edge.

===================  =========  ==================================================
Module               Clock      Function
===================  =========  ==================================================
csi_ingest           core_clk   Channel stream, two channel slots with their latched
                                configuration, channel store ports
csi_projection       core_clk   Beams into the beam banks, factors into the
                                covariance stores
csi_sequencer        core_clk   Run state, commands, pair order, hypothesis dealing,
                                beam bank and covariance store ports
csi_lane             core_clk   One hypothesis-subband every 16 cycles (LANES copies)
csi_select           core_clk   Accumulator loop, best per rank combination, report
                                buffer and report port
csi_regs             reg_clk    AXI4-Lite registers, interrupt, command toggles
csi_log2             core_clk   LOG2 of section 3.5, two-cycle pipeline
csi_sram_*           core_clk   Macro wrappers with registered inputs and outputs
csi_clock_gate       either     Integrated clock gate with test enable
csi_reset_sync       either     Two-stage reset synchronizer
csi_reset_branch     core_clk   Buffer of the report port's reset branch
===================  =========  ==================================================

Every SRAM wrapper registers its inputs (ce, we, addr, wdata) and the macro's
read data, so read data is valid 3 cycles after the request is presented and
a write takes effect 2 cycles after. The address and write data registers
load only with a request, and the others in every cycle. Internal resets
are synchronous and active low (``rst_n``), except the gate of
``rpt_valid`` (section 7).

8.2 Lane Interface
------------------

The lane interface is given in the following table. The broadcast buses are
the read data outputs of the beam bank and covariance store wrappers, shared
by all lanes. The sequencer gives each lane its own capture strobes, in the
cycles in which the buses hold that lane's words.

================  ====  ======  ==================================================
Port              Dir   Width   Function
================  ====  ======  ==================================================
beam_a0, beam_a1  in    64      Beam bank (A, 0) and (A, 1) read data
beam_b0, beam_b1  in    64      Beam bank (B, 0) and (B, 1) read data
cov_a, cov_b      in    39      Covariance store A and B read data
capture_beam      in    2       Capture all four beam buses as layer 1 (bit 0) or 2
capture_cov_a     in    3       Capture cov_a as word 0, 1 or 2
capture_cov_b     in    1       Capture cov_b as word 0
item_valid        in    1       Descriptor valid, no earlier than the last capture
rank_a, rank_b    in    1       Rank minus one
index_a, index_b  in    5       Precoder indices
beam_shift_a      in    4       BSA of the pair
beam_shift_b      in    4       BSB of the pair
item_tag          in    16      Passed to the score unchanged
score_valid       out   1       Score valid, exactly LANE_LATENCY cycles after item_valid
score             out   18      Score of section 3.6
score_tag         out   16      The item's tag
================  ====  ======  ==================================================

Successive item_valid pulses of a lane come exactly 16 cycles apart or at
least 23 cycles apart, because an item's determinant takes the 31 x 31
multiplier in phases of the next item's slot. The sequencer's frame gives
16 within a pair, and the lane drains between pairs. The assertion
``items_share_the_pivot_multiplier`` of ``csi_lane`` checks the rule. The
captures of the next item can start in the cycle after item_valid.

8.3 Scoring Slots
-----------------

In each frame of 16 cycles lane i is served in cycles 4i to 4i + 2. In cycle
4i the sequencer requests layer 1 of both points from the four beam banks,
word 0 of A's precoder from covariance store A and word 0 of B's precoder
from covariance store B. In cycle 4i + 1 it requests layer 2 (rank-2 points
only) and word 1 from store A, and in cycle 4i + 2 word 2 from store A. The
capture strobes follow each request by 3 cycles, and item_valid comes with
the last of them. Requests of rank-1 layers 2 are not made and their
strobes are not given.

The item tag holds, from bit 15 down: the last item of the pair (1), the rank
combination (2), the block (4), the first subband (1), the last subband (1),
the hypothesis number modulo 64 (6), and one spare bit (bit 0, zero).

8.4 Clock Gating
----------------

Projection and the lanes run on gated copies of ``core_clk``, and so do the
enable registers of each lane and of select, and every SRAM macro. Each gated
clock comes from its own ``csi_clock_gate``, whose test input is ``scan_en``,
so every gate is open in scan shift. A gated clock gives a rising edge at the
end of every cycle in which its enable is high and no other edge. The unit
clocks are listed in the following table, with the cycles named as in the
interface document, section 4 (T is the pair's start and N its number of
subbands).

================  ==================  ================================================
Clock             Registers           Runs in
================  ==================  ================================================
Projection clock  csi_projection      The projection phase, cycles T to T + 244 N + 21
                                      (take, start, projection and settle), and every
                                      cycle of the synchronized core reset
Lane clock        csi_lane (all)      The scoring phase, from the first item dealt to
                                      the cycle in which the fourth report enters the
                                      report buffer, and every cycle of the
                                      synchronized core reset
================  ==================  ================================================

With ``rpt_ready`` high the scoring phase runs from cycle T + 244 N + 23 to
the cycle before the pair's fourth report is presented. After an ABORT each
clock keeps its phase until the projection in flight has finished and the
lanes have drained, and both then stop. In every other cycle both clocks are
stopped, so an idle core clocks neither projection nor the lanes.

Each SRAM wrapper gates its macro's clock with its registered request
(``ce_q``). A macro clock therefore gives one edge for each access, at the
end of the cycle after the request is presented, which is the edge at which
the macro samples it. The macro acts on no edge at which its chip enable is
low, so its contents and read data are those of an ungated clock. The macro
gates have no reset term, because a macro holds nothing that resets and
``ce_q`` is cleared by the core reset on the free clock. The edges of each
macro clock are listed in the following table, with the scoring cycles of
section 8.3 counted modulo 16 for lanes i = 0 to LANES - 1.

==================  =========================================================
Macro               Edges of its clock
==================  =========================================================
Channel store P     One for each word written (two for each stored beat of
                    point P) and one for each projection read
Beam bank (P, g)    One for each projection write. While scoring, at the end
                    of cycle 4i + 1, and of 4i + 2 when P's rank is 2
                    (3 or 6 edges in 16 cycles)
Covariance store A  One for each projection write. While scoring, at the end
                    of cycles 4i + 1, 4i + 2 and 4i + 3 (9 in 16)
Covariance store B  One for each projection write. While scoring, at the end
                    of cycle 4i + 1 (3 in 16)
Accumulator         One for each read and each write of the accumulator loop
                    (section 3.7), at most two for each item (6 in 16)
==================  =========================================================

Each lane's enable registers are divided into seven groups, each on a clock
of its own. A group clock is gated from ``core_clk`` and enabled by the
lane clock's enable and the OR of its registers' own enables, so it gives
the edges of a group gate under the lane clock with one gate less on the
clock tree. Every register keeps its own enable, so no register loads in a
cycle in which it did not load before. The groups are
listed in the following table, with the cycles in which each group clock
gives an edge while lane i takes an item every 16 cycles (item_valid in
cycle 4i + 5, all cycles modulo 16).

==========  ====================================  =====  ==========================================
Group       Registers                             Flops  Edges at the end of cycles
==========  ====================================  =====  ==========================================
Capture     Operand captures and item descriptor  954    4i + 3, 4i + 4, 4i + 5 and 4i + 6
Load        Stage 1 registers                     700    4i + 6
Cross       Cross terms and Gram block            240    0, 4, 8 and 12
Float       U1 and Z floats                       224    4i + 6, 4i + 9, 4i + 12 and 4i + 15
Exponent    Exponents of the U terms              40     4i, 4i + 1, 4i + 4, 4i + 5, 4i + 7,
                                                         4i + 8, 4i + 10 and 4i + 11
Normalize   Entries of U, their normalization     221    4i + 4, 4i + 5, 4i + 6, 4i + 8, 4i + 11
            and LM                                       and 4i + 14
Result      Capacity, score and score tag         35     4i + 1 and 4i + 3, and every cycle of
                                                         the synchronized core reset
==========  ====================================  =====  ==========================================

The result group alone holds registers that reset (the score and its tag),
so it alone opens in reset. A group clock gives the edges of an item for as
long as the item is in the lane, so after the last item of a pair it runs
only for the groups and cycles of the items still in flight. The remaining
lane registers (the item timeline, the operand and multiplier pipelines and
the running sums) run on the lane clock.

Select's enable registers are divided into three groups, each on a clock
gated from ``core_clk`` and enabled by the OR of its registers' own
enables, and every register keeps its own enable as in the lanes. The report
clock takes ``rpt_valid_q`` (a report held in the buffer) in place of the
pop, so that ``rpt_ready``, which arrives late from its port, does not reach
a gate's enable. No register of these groups resets, so none of them runs in reset.
The groups are listed in the following table, with the cycles in which each
group clock gives an edge counted from cycle S, in which a lane's
``score_valid`` is high.

======  ========  ====================================  =====  ==========================================
Unit    Group     Registers                             Flops  Edges at the end of cycles
======  ========  ====================================  =====  ==========================================
Select  Arrival   Score and tag of the item             33     S
Select  Compare   Compare stage, best score and         69     S + 4 and S + 5, for a score of the last
                  hypothesis, combination of the push          subband of its block
Select  Report    Report buffer entries                 212    Every cycle in which a report enters the
                                                               buffer or the buffer holds a report
======  ========  ====================================  =====  ==========================================

The remaining select registers (valid bits, the loop's pipeline, the push
flags and the report count) load in every cycle and run on the free clock.
The registers of ingest, the sequencer and the register file are not gated.
Every wide enable of ingest follows ``ch_valid`` in the same cycle. A gate's
enable must settle by the gate's clock pin, which the tree reaches before
the flops, and the gate's latch needs the longer setup, so a gate there would
take time from the channel input's setup.

The gates are there to lower the workload power. A release must take at
most the power of the following table at TT, as sign-off's power check
measures it on the locked testbench's workload. These are release targets,
compared with the measured figures in the README, and not limits of the
sign-off configurations.

=========================  ============  ==================  ================
Configuration              Clock         Release 3.0 (mW)    Target (mW)
=========================  ============  ==================  ================
1.1 GHz product            909 ps        74.32               56.0
1.2 GHz grade              833 ps        79.75               60.0
=========================  ============  ==================  ================

9 Fixed-Point Accuracy
======================

The arithmetic of section 3.6 divides nowhere. The Schur complement, which
cancels when point B lies nearly in point A's span at high SNR, is formed as
the exact integer numerator U1 of the first elimination. U1 and Z are
rounded to 31-bit floats, det M to its 30 leading bits (D), the terms of U
to the alignment of their sum, and a 2 x 2 U to 31 bits before its
determinant. The log of the denominator is LOG2 of an exact integer or
recovered exactly from L. For every input, LOG2 reads within 0.99 LSB
(4.8 x 10\ :sup:`-4` bits) of log2.

Over the whole legal input (16-bit channel values, every beam shift that
CONFIG accepts) the error of a hypothesis-subband score against the formula
of section 1 on the block's own 8-bit beams is at most::

    2 rO log2(1 / (1 - eta)) + K 0.00048 bits
    eta = 2^-28                         (rO = 1)
    eta = 2^-26 (1 + SNR_max)           (rank-1 pivot, rO = 2)
    eta = 1.5 2^-26 (2 + SNR_sum)       (rank-2 pivot)

where the SNRs are those of O's layers on the beams (2\ :sup:`eO` qO\ :sub:`jj`,
at most 16 10\ :sup:`X/10` for rank 1 and 8 10\ :sup:`X/10` for rank 2 at a
peak element of X dB), and K is the number of LOG2 terms (4 for (1,1), 6 for
(1,2) and (2,1), 10 for (2,2)). With rO = 1 the only rounding that reaches
U11 is that of fl and D, each below 2\ :sup:`-29` of its value. With
rO = 2 the rounding of the entries of U and of their normalization is at
most 5 2\ :sup:`-30` of the largest diagonal of S\ :sub:`O` in units of
det S\ :sub:`O`, which eta covers, and S\ :sub:`O` >= I turns it into the
log bound. At 45 dB per element the bound is 0.002, 0.025 and 0.070 bits
for (1,1), (1,2) or (2,1), and (2,2), and at 54 dB 0.002, 0.18 and 0.55
bits. The errors measured below stay under 0.004 bits. A reported winner can
give up as much as twice the bound against the formula on the beams.

The fixed-point score was compared with a double-precision evaluation of the
formula by ``model/float_error.py``, with the results in the following table.
Errors are in bits per hypothesis-subband, against double precision on the
channel (total) and on the model's own 8-bit beams (arithmetic alone).
Winners counts the reports equal to the double-precision winner on the
channel (scores within 10\ :sup:`-6` bits count as ties, because double
precision splits exact ties by a few 10\ :sup:`-9`), and loss is the largest
double-precision score given up by a reported winner.

==========  =====  ========  ==========  ==========  ==========  ==========  =======  ========
Case        Pairs  Subbands  Total mean  Total max   Arith mean  Arith max   Winners  Loss
==========  =====  ========  ==========  ==========  ==========  ==========  =======  ========
kat         1      1         0.0105      0.0242      0.0001      0.0004      4/4      0.0000
random      2      2         0.0322      0.2788      0.0006      0.0035      8/8      0.0000
collinear   2      2         0.3243      1.5177      0.0004      0.0017      6/8      0.5753
ties        1      1         0.0190      0.0708      0.0005      0.0021      4/4      0.0000
tensb       1      10        0.0425      0.3222      0.0006      0.0034      3/4      0.1059
workload    3      6         0.0302      0.2520      0.0006      0.0032      10/12    0.0228
mixed       2      4         0.0439      1.1623      0.0005      0.0030      7/8      0.0658
extremes    3      6         1.8216      13.3760     0.0006      0.0030      7/12     1.9409
planewave   1      1         0.0164      0.1016      0.0006      0.0033      0/4      0.0001
weaklayer   1      1         0.7025      3.0988      0.0006      0.0030      1/4      0.1901
==========  =====  ========  ==========  ==========  ==========  ==========  =======  ========

The 8-bit beams cause nearly all of the total error, and every winner
disagreement of these cases comes from beam quantization, which the
arithmetic cannot see.
The plane wave of ``model/float_error.py --plane-wave`` (every receive
antenna of both points with port q at phase 2 pi q / 16, 39 dB per element
at amplitude 5,704, B in A's span) gives the results in the following table
against double precision on the model's own beams, one subband each.

==========  ==  ==========  ==========  =======  ======
SNR (dB)    BS  Arith mean  Arith max   Winners  Loss
==========  ==  ==========  ==========  =======  ======
30          5   0.0006      0.0024      4/4      0.0000
36          6   0.0005      0.0023      4/4      0.0000
39          7   0.0006      0.0033      4/4      0.0000
42          7   0.0005      0.0023      4/4      0.0000
45          8   0.0006      0.0023      4/4      0.0000
48          8   0.0005      0.0029      3/4      0.0000
54          9   0.0005      0.0030      3/4      0.0000
==========  ==  ==========  ==========  =======  ======

The winners missed at 48 and 54 dB give up less than 5 x 10\ :sup:`-5` bits,
below the score's LSB (4.9 x 10\ :sup:`-4` bits). The clamps of section 3.6
keep every score at or above the magnitude of LP - LO, so no error wraps.

10 Outline
==========

The outline is derived from the synthesized design of RTL freeze (LANES = 3,
94,841 cells, 13,246.9 um2 of standard cells with every flop counted at its
scan flop's area) and 9,684.8 um2 of macros by their LEF sizes. At the 53%
starting utilization these need 43,266 um2 of core, which at 1.6:1 with a
2.16 um core margin is a core 163.6 um tall. That is shorter than the
covariance store (166.6 um), which stands upright because a 90-degree turn
would cross its M4 supply stripes with the M5 straps. The core is therefore
the smallest 1.6:1 rectangle that holds it, 618 rows (166.86 um) by
269.568 um, in a die of 273.888 x 171.180 um. At RTL freeze its starting
utilization was 51.5%. The netlist of release 1.0 (run release, commit
951261f) starts at 51.29% and ends at 53.18% after repair, the clock tree
and fill; release 1.1 (run release 1.1, commit e4f7eb3), with the spare
cells, starts at 51.69% and ends at 54.07%, and release 2.0 (run release
2.0) starts at 51.68% and ends at 54.25%, 1.32 points under the 53% target.
Release 3.0 (run candidate 3.0), synthesized at 833 ps (96,158 cells) and
with the larger spare clusters, starts at 52.18% and ends at 54.94%, within
the one point that the project's check allows. Release 5.0 (run candidate
5.0, 95,775 cells) starts at 51.16%, 0.84 points under that band, because
projection no longer holds the inverse square root units. The core cannot
shrink, so the miss is listed in ``signoff/pending``.

The placed design of release 3.0 has 111,345 instances without taps, fill
and macros, about 2.3 times the 48,000 of the requirements. A lane is about 16,500 cells and
projection about 35,600, so no accepted lane count comes near 48,000, and
LANES = 2, the nearest, misses the throughput target (32,768 cycles per
subband). LANES = 3 is the smallest count that meets it.

The base layers hold spare cells for metal-only changes: 58 clusters of 32
cells in three rows. Each holds 22 LVT and RVT cells (NAND, NOR, AOI/OAI,
XOR/XNOR, a two-way select, three scan flops of the design's own types on
``core_clk``'s tree, a clock gate, buffers and inverters of two drives, and
a tie-high and a tie-low cell that hold every input) and 10 SLVT cells of
x1 drive or more (NAND, NOR, AOI21, OAI21, XOR, a two-way select, an
inverter, a buffer and two scan flops on ``core_clk``'s tree), because a
metal change cannot change a threshold and LVT xp5 gates are too slow for
a change at 833 ps. The clusters hold 1,856 cells and 254.5 um2, 1.93% of
the standard-cell area, and the 580 SLVT cells count in the SLVT share.
They stand on a staggered 26 um grid over the placeable core, with clusters
added where the grid leaves a point more than 26 um from one, so that every
standard cell lies within 30 um (Manhattan, centre to centre) of a complete
cluster, of its SLVT gates and of an SLVT spare flop. They are placed in
the floorplan stage before the logic and locked, and stay out of the scan
chains. The clusters that serve the ``reg_clk`` registers carry a fourth
row of four non-scan flops on ``reg_clk``'s tree (20 flops in release 2.0),
placed after global placement, so that every ``reg_clk`` register lies
within 30 um of one. Their plan (mix, grid, ties, clock and scan choices,
names and the basis of the count) is given in the integration notes,
section "Spare Cells". The clusters raise the starting utilization by
0.57 points (0.39 points with release 2.0's mix), 51.85% against 51.68% on
the same netlist in run spares 3.0.

11 Known Limits
===============

The following limits of the design are known and not corrected.

- Covariance store B's words 1 and 2 (B's q12 and det float) are written by
  projection but never read, because B is a pivot only in rank combination
  (2,1), where its rank-1 word 0 suffices. The logic that forms B's det
  float serves no output.
- Bits 1 and 0 of dm (word 2 bits [8:7]) are stored but never read,
  because the lane takes D = dm >> 2.
- The clock gating of section 8.4 is not visible at the ports, and the
  testbench does not reach inside the design, so no test checks it. An
  enable stuck high would show only in power. That includes the macro clocks
  and the group clocks of the lanes and select, whose registers and macros
  keep their own enables.

12 Known Risks
==============

The requirements name three risks of the design:

- The core clock must travel from one corner, past the 167 um covariance
  stores, to the lanes within 350 ps of insertion delay at a 909 ps period
  (833 ps for the grade).
- Each beam bank and covariance store feeds every lane, so the macro read
  paths carry broadcast fanout.
- The schedule fixes both the 16-cycle lane interval and the accumulation
  loop.

The design decision taken for each risk, and the figure measured on run
candidate 3.0 by the whole sign-off runs and the project's checks, are
given in the following table. The clock figures of every corner are given
in the integration notes, section 2.2.

=========  ==================================================  ========================================
Risk       Design decision                                     Measured in run candidate 3.0
=========  ==================================================  ========================================
Clock      The core clock enters at the southwest corner       core_clk insertion delay 289.9 ps and
           and must pass the covariance stores to reach the    skew 30.7 ps at SS, against 330 ps (the
           lanes in the center and east. The tree is the       flow's bound, 20 ps under the 350 ps
           builder's, from one LVT root buffer at the corner,  limit) and 80 ps.
           with LVT buffers of x8 to x16, wires on M5 to M7    reg_clk insertion delay 266.3 ps
           at twice the spacing and a skew bound of 50 ps,     against 420 ps. Crossing skew at most
           which keeps a reserve for routing. Each macro       19.7 ps, at FF, against 20 ps.
           clock pin has a buffer of its own, sized to the
           mean register arrival, and the
           reg_clk tree is delayed at its port so that both
           trees arrive together at the crossing registers.
           Skew is measured over every register, gated or
           not, and every macro clock pin.
Broadcast  Each beam bank and covariance store feeds all       Worst setup slack from a bank or store
           three lanes. Every wrapper registers the macro's    read data register to a lane register
           read data next to the macro, and that register      410.7 ps at SS at 833 ps (u_bank_a0 to
           drives the lanes over one full cycle. Each lane     lane 2). Worst hold slack 15.2 ps at
           captures the words it needs into registers of its   FF, on a scan input (u_bank_b0 to lane
           own, with strobes that the sequencer gives it       1), and 16.6 ps on a data input.
           alone (section 8.3), and its arithmetic starts
           from that copy.
Schedule   A lane slot is 16 cycles whatever the ranks, and    The assertions of csi_select held in
           lane i is served in cycles 4i to 4i + 2 of each     all 12 bench runs: one score at a time,
           frame, so the scores reach select 4 cycles apart    scores at least 4 cycles apart, and
           and never together. The accumulator reads, adds     every update written back 3 cycles
           and writes back within 5 cycles, and the same       after its read request (5 cycles with
           entry recurs only 64 hypotheses later, so the       the wrapper). The testbench check of
           loop has no bypass.                                 the report cycles held in kat,
                                                               workload, registers and resets.
                                                               Workload 22,135 cycles per subband
                                                               against 22,600.
=========  ==================================================  ========================================

The broadcast slacks were found by timing every path from the read data
registers of the four beam bank and two covariance store wrappers to the
registers of the three lanes, up to 15 for each endpoint, in the sign-off
database of the run with its extracted parasitics and the func constraints,
at SS and FF. The testbench checks the cycle in which each report is
presented wherever reports are taken without back-pressure, as given in the
testbench document, section 2. Each of those cycles follows from the 16-cycle
frame (interface document, section 4), so in those runs the lane interval is
held by that check as well as by the assertions of ``csi_select``, which the
simulator evaluates in every bench run. The accumulation loop is held by
those assertions. The lane interval also shows in the workload figure, where
the lanes alone would take 21,846 cycles per subband.

13 Revision History
===================

Each release is listed in the following table with its base-layer and metal
revisions, which ID reads in bits [15:12] and [11:8], and the layers that it
changed. Releases 1.0 and 1.1 have no revision fields in ID, and those bits
read 0.

=======  ====  =====  ==============  ==================================================
Release  Base  Metal  Layers changed  Change and reason
=======  ====  =====  ==============  ==================================================
1.0      0     0      All             First release.
1.1      0     0      All             Spare-cell clusters in the base layers, and the
                                      ECO stage. No change of function.
1.2      0     1      M1 to M7, V1    PAIR_DONE and PAIR_COUNT follow the acceptance
                      to V6           of a pair's fourth report, not its entry into
                                      the report buffer, so that software that takes
                                      PAIR_DONE as the sign that a pair's reports have
                                      left the block never reads a partial pair. The
                                      pair toggle is kept through a core reset, so
                                      that a report accepted just before it is
                                      counted. ID bits [11:8] read the metal revision.
2.0      1     0      All             New base layers, with the function of release 1.2
                                      in the sources and the limits of release 1.1's
                                      base layers mended (integration notes, section
                                      9.4). ``rpt_valid`` is low from the edge at which
                                      the synchronized core reset asserts, one cycle
                                      earlier than in releases 1.0 to 1.2, and the
                                      report buffer's pop takes the same gate, so that
                                      the report port offers no report while select is
                                      in reset. ID bits [15:12] read the base-layer
                                      revision.
3.0      1     0      All             New base layers closed with ``core_clk`` at 833
                                      ps, signed off as the 1.2 GHz grade and as the
                                      1.1 GHz product on one layout, with SLVT spare
                                      cells for metal changes at the faster clock. No
                                      change of function, so ID and its revision
                                      fields are release 2.0's.
4.0      1     0      All             New base layers with clock gating of every SRAM
                                      macro by its accesses and of the enable registers
                                      of the lanes and select by their load cycles
                                      (section 8.4),
                                      to lower the workload power. No change of
                                      function, so ID and its revision fields are
                                      release 2.0's.
5.0      2     0      All             New base layers with the score path of sections
                                      3.4 to 3.6, which forms the exact numerator of
                                      the Schur complement and divides nowhere, so
                                      that a point B nearly in point A's span at high
                                      SNR is scored within the bound of section 9.
                                      Release 4.0 misjudged such hypotheses by up to
                                      8 bits at 45 dB and reported winners worth 2 of
                                      7.3 available bits. The LOG2 interpolates, and
                                      every score changes. ID bits [15:12] read 2.
=======  ====  =====  ==============  ==================================================
