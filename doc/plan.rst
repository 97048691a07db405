YENISEI-DSLASH tile specification
=================================

The tile applies the Wilson-clover Dirac operator to the even sites of a
4x4x4 spatial block of the lattice, one time slice after another. For each
even site x it computes

.. code-block:: text

   out(x) = C(x) psi(x)
          + sum over mu of [ U_mu(x) (1 - gamma_mu) psi(x+mu)
                           + U_mu(x-mu)^+ (1 + gamma_mu) psi(x-mu) ]

with the hopping parameter folded into the clover blocks C by the host. The
streaming scheme follows the one for the hopping term in "QPACE: QCD Parallel
Computing on the Cell" (section on the lattice decomposition) and in "The
apeNEXT project: status report". The top module and the sign-off level are
both ``dslash_tile``. It is one flat block in ASAP7, closed at 1.0 GHz at the
SS corner.

The Python model in ``model/`` is the definition of every number below. The
RTL matches it bit for bit.

Work per site
-------------

A site takes 264 complex products.

============================================================  ========
work                                                          products
============================================================  ========
link times half-spinor, 8 directions x 2 spins x 3 x 3        144
third-row rebuild, 8 links x 3 entries x 2 products           48
clover, 2 blocks x 6 x 6                                      72
============================================================  ========

With L lanes the site period is P = 264 / L cycles on average. ``LANES``
is a parameter of ``dslash_tile``, 3 to 5, whose default comes from the
define ``DSLASH_LANES`` (4). Release 1.0, level ``dslash_tile``, has four
lanes and P = 66. The five-lane derivative, level ``dslash_tile_l5``, is
the same top module built with ``DSLASH_LANES=5`` (see "Five-lane
derivative"). Three lanes elaborate and pass the testbench, and have no
layout.

Number formats
--------------

Spinor
   24 two's-complement 16-bit mantissas and one 8-bit unsigned exponent E
   with a bias of 127, so E = 0 is the smallest scale and E = 255 the
   largest. Mantissa m = (spin*3 + color)*2 + part, with part 0 the real
   and part 1 the imaginary component. The value of a mantissa M is
   M * 2^(E-127).

Link
   SU(3) matrix in 2.14 format (16 bits, 14 fraction bits). Rows 0 and 1
   are sent. Entry index e = (row*3 + col)*2 + part, 12 values a link.

Rebuilt row
   Row 2 is conj(row0 x row1). For entry j, with a = row 0, b = row 1 and
   indices mod 3, v = a[j+1] b[j+2] - a[j+2] b[j+1] is exact (28 fraction
   bits). The entry is re = sat16(rne(v.re, 14)) and
   im = sat16(rne(-v.im, 14)), where rne(x, k) divides by 2^k and rounds to
   nearest, ties to even, and sat16 clamps to [-32768, 32767]. Only
   non-unitary links reach the clamp.

Clover
   Two 6x6 Hermitian blocks, 16 bits with 11 fraction bits. Block b acts on
   spins 2b and 2b+1. Row and column index i = local_spin*3 + color. A block
   is sent as 36 values: the real diagonal d0..d5 (values 0 to 5), then the
   15 upper entries (i < j) in row-major order, real then imaginary
   (values 6 to 35). Upper entry (i, j) has number u = i*(11 - i)/2 + j - i - 1.
   Entries below the diagonal are the conjugates of the upper ones.

Half-spinor element
   h = psi[s][c] + p * psi[pi(s)][c], with p in {+1, -1, +i, -i}. Each
   component is the sum of two 16-bit mantissas and is carried exactly in
   17 bits.

Product
   A lane multiplies a 17-bit complex vector element by a 16-bit complex
   matrix entry. Conjugation and negation of the matrix entry are sign
   controls inside the multiplier, since -32768 has no 16-bit negative. A
   product is exact in 34 bits a component.

Alignment
   emax is the largest exponent among the site's nine spinors (its own and
   eight neighbours). A link product from a neighbour with exponent e is
   shifted right arithmetically (toward minus infinity) by emax - e. A
   clover product is first multiplied by 8 (11 to 14 fraction bits) and
   then shifted by emax - e_own. A rebuild product is not shifted. After
   the shift the reconstruction phase is applied, and then the value is
   added. Accumulators are 48 bits; sums stay below 2^38.

Output
   Let A be the 24 accumulated results and amax the largest magnitude
   among them. If amax = 0 the result is zero with exponent 0, the
   smallest, whatever emax is. Otherwise the shift is first
   s = max(0, bitlength(amax) - 15), raised by one if s > 0 and
   rne(amax, s) = 32768. It is then kept between 14 - emax and
   269 - emax, so that the output exponent emax + s - 14 lies in 0..255:
   below 0 the shift grows, and every value is rounded once at the larger
   shift; above 255 it shrinks. Each output mantissa is rne(A, s)
   clamped to [-32767, 32767]. The clamp acts only where the shift was
   kept down, and there it saturates. An output mantissa is never
   -32768, since the shift keeps every magnitude within 32767. Input
   exponents may take any value in 0..255, and a result fed back as an
   input needs no change.

Spin basis
----------

We use the chiral (DeGrand-Rossi) basis. Each gamma matrix has one non-zero
entry in each row. The table gives, for the upper spins s = 0, 1, the lower
spin pi(s) that the projector pairs with s, the projection phase p_proj and
the reconstruction phase p_rec, for the forward direction (1 - gamma_mu).
The backward direction (1 + gamma_mu) negates both phases.

=====  ==========================================================  ======  ======  ======  ======  ======  ======
mu     non-zero entries gamma[row][col]                            pi(0)   pi(1)   proj 0  proj 1  rec 0   rec 1
=====  ==========================================================  ======  ======  ======  ======  ======  ======
x (0)  [0][3]=i, [1][2]=i, [2][1]=-i, [3][0]=-i                    3       2       -i      -i      +i      +i
y (1)  [0][3]=-1, [1][2]=1, [2][1]=1, [3][0]=-1                    3       2       +1      -1      +1      -1
z (2)  [0][2]=i, [1][3]=-i, [2][0]=-i, [3][1]=i                    2       3       -i      +i      +i      -i
t (3)  [0][2]=1, [1][3]=1, [2][0]=1, [3][1]=1                      2       3       -1      -1      -1      -1
=====  ==========================================================  ======  ======  ======  ======  ======  ======

For the upper spin s, h[s][c] = psi[s][c] + p_proj(s) psi[pi(s)][c]. After
the link multiply, the product for row r is added to out[s][r] and, times
p_rec(s), to out[pi(s)][r]. A phase on a complex integer is exact (a swap
and negations).

Direction d = 2*mu + b runs over +x, -x, +y, -y, +z, -z, +t, -t (b = 1 is
backward). A forward direction multiplies by U_mu(x), entry U[r][c]. A
backward direction multiplies by U_mu(x-mu)^+, entry conj(U[c][r]).

Time boundary
   The tile negates the forward time link (d = 6) of every site on the
   stream's last slice, and the backward time link (d = 7) of every site on
   its first slice. It negates all three rows at the lane's matrix operand,
   after the rebuild, because negating rows 0 and 1 would leave row 2
   unchanged.

Lattice indexing
----------------

A stream covers T time slices, t = 0..T-1, of the tile's 4x4x4 block. A
site (x, y, z, t) is even when x+y+z+t is even. Within a slice the linear
index is l = x + 4y + 16z, and the even sites are numbered k = l >> 1
(k = 0..31). The even site k has y = (k >> 1) & 3, z = k >> 3 and
x = 2(k & 1) + ((y + z + t) & 1).

Each slice stores 80 odd spinors, two bank words each, in this order:

=========  ===================================================================
index      spinor
=========  ===================================================================
0..47      halo: face f (0 -x, 1 +x, 2 -y, 3 +y, 4 -z, 5 +z), index 8f + h
48..79     interior odd site with linear index l, index 48 + (l >> 1)
=========  ===================================================================

On the x faces h = (y >> 1) + 2z, on the y faces h = (x >> 1) + 2z and on the
z faces h = (x >> 1) + 2y. A neighbour that leaves the block in a spatial
direction is the halo spinor of that face. The time neighbours of an even
site are the interior odd spinors with the same l in slices t-1 and t+1.
Slice t is held in bank t mod 4. Slice -1 and slice T are the host's
choice (for a periodic lattice, slices T-1 and 0).

Input stream
------------

``s_axis_tdata`` carries eight 16-bit values, value i in bits [16i+15:16i].
A spinor takes three beats, mantissas 8b..8b+7 in beat b, and its exponent
is on ``s_axis_tuser`` of the third beat. ``s_axis_tuser`` is ignored on
every other beat. The eight links of a site (d = 0..7) are 96 values,
link d at values 12d..12d+11, in 12 beats. The two clover blocks are 72
values (block 0 first) in 9 beats.

A stream is:

#. the preamble: slices -1, 0 and 1, 80 spinors each in index order
   (720 beats);
#. for each even site n = 0..32T-1 in slice order and site order, a packet:
   the fill spinors (the next spinors of slice t+2 in index order, 3 if k
   is even and 2 if k is odd, none if t = T-1), the site's own spinor
   (3 beats), its links (12 beats) and its clover (9 beats).

``s_axis_tlast`` is high on the last beat of the stream (the last clover
beat of site 32T-1) and low on every other beat. The tile takes the number
of slices from the SLICES register and does not need ``s_axis_tlast``. A
beat whose ``s_axis_tlast`` differs from this rule sets STATUS.FRAMING.

Schedule at four lanes
----------------------

The sequencer runs a state (preamble, lead-in, site, drain) and a position
counter c = 0..65 in every period. Positions advance only in unstalled
cycles, so every rule below holds in unstalled cycles. In the preamble
every position is an input slot. The lead-in period precedes site 0, and
at every lane count its position 0 is the first unstalled cycle after the
preamble's last slot. It takes packet 0's first part, rebuilds site 0's first two links and
prefetches its exponents, and issues no site products. The drain period
follows the last site. It runs all 66 positions, takes no beats and sends
the last result. After the drain the sequencer returns to the preamble,
whose every position is a slot, so a tile that waits for a stream owes a
beat and counts starved cycles. The cycle that ends with the first edge
sampling ``rst_n`` high is not a slot, and the next one is the preamble's
first slot, so the first beat can be taken at the second edge that samples
``rst_n`` high.

Period n computes site n. Its positions are:

- 0..47: link phase, direction d = c div 6, k = c mod 6, spin s = k div 3,
  column col = k mod 3;
- 48..65: clover phase, q = c - 48.

Input slots
~~~~~~~~~~~

============  ============================================  =================
positions     beats                                         for
============  ============================================  =================
0..8          clover beats 0..8                             site n
9..17         fill spinors 0..2 (empty if the share lacks)  packet n+1
18..20        own spinor beats 0..2                         site n+1
21..24        link beats 0..3                               site n+1
27..30        link beats 4..7                               site n+1
33..36        link beats 8..11                              site n+1
============  ============================================  =================

The lead-in period has no clover slots, and the last site's period has only
the clover slots. An unused fill slot is not a slot: ``s_axis_tready`` stays
low there unless a beat is owed. With four lanes a period carries at most 33
beats (31.5 on average).

A beat taken in slot c is written at position c+1, so bank, link-stage and
site-stage writes fall at fixed positions.

Memory ports
~~~~~~~~~~~~

Every macro has one port and takes at most one access a cycle. The site
stage and link stage are rings of 21 sites of 12 words (base = 12 * (n mod
21), 252 words used).

=============  =======================================  ====================================
macro          writes (position, word)                  reads (position, word)
=============  =======================================  ====================================
bank of t+2    fill spinor f: 11+3f word 0,             none in a period without a slice
(t+3 at the    12+3f word 1                             change
slice change)
bank t         --                                       site n, d = 0..5: 6d-4 word 0,
                                                        6d-3 word 1 (d = 0 at 62, 63 of
                                                        period n-1); prefetch of site n+1
bank t+1       --                                       site n, d = 6: 32, 33
bank t-1       at the slice change, fill as above       site n, d = 7: 38, 39
any bank       --                                       prefetch of site n+1, direction d:
                                                        word 1 at 40+d
link stage     link beat j at its slot + 1              link d of site n, words
                                                        floor(3d/2) and the next, at 6d-16
                                                        and 6d-15 (d = 2 at 62, 63 of
                                                        period n-1); links 0 and 1 of site
                                                        n+1 at 32, 33 and 38, 39
site stage     clover word k at 1+k; own spinor word    clover word k of site n at 10+k;
               j of site n+1 at 19+j (words 9..11)      own word j of site n at 22+j
=============  =======================================  ====================================

Bank writes never meet a read: in a period without a slice change the
written bank (t+2) is not read, and at the change the written bank (t-1)
is read only at 38 and 39. Because the fill is halo first, the interior
spinors of slice t+2, which hold every forward time neighbour, are all
written before the first site of slice t+1 is prefetched.

Spinor index i of a slice is stored at bank addresses 2i (word 0) and
2i + 1 (word 1). Bank word 0 holds mantissas 0..15. Word 1 holds mantissas 16..23 in bits
[127:0] and the exponent in bits [135:128], with zeros above.

Lane issue
~~~~~~~~~~

Products are issued at position c with operands registered at c-1. A lane
is a two-stage multiplier, an alignment stage and an accumulate stage, so a
product issued at c is in its accumulator at the start of c+4. Each lane
has four complex accumulators acc[0..3] and two accumulate ports. The
first product of a site into an accumulator loads it.

=========  ====================================================================
lane       link phase (d, s, col)
=========  ====================================================================
r = 0..2   vector h_d[s][col] on bus V; matrix U_d[r][col] (forward) or
           conj(U_d[col][r]) (backward), negated at the time boundary.
           Port A: acc[s]; port B: p_rec(s) times the product into
           acc[pi(s)]. Both load at d = 0, col = 0.
3          rebuild of link d+2 (links 0 and 1 of site n+1 at d = 6, 7):
           k = 2j + term; term 0: a[j+1] on bus R times b[j+2], loads acc[3];
           term 1: a[j+2] on bus R times b[j+1], phase -1, adds into acc[3].
           The link unit takes acc[3] at c+4 of term 1 and rounds it.
=========  ====================================================================

=========  ====================================================================
lane       clover phase (q = c - 48)
=========  ====================================================================
r = 0..2   q < 12: j = q div 2, half = q mod 2: own psi_lo[j] (spin j div 3,
           color j mod 3) on bus V, held two cycles, times C0[3 half + r][j],
           into acc[half]. q >= 12: j = q - 12: psi_hi[j] (spin 2 + j div 3)
           on bus V times C1[r][j], into acc[2].
3          j = q div 3, m = q mod 3: psi_hi[j] on bus R, held three cycles,
           times C1[3 + m][j], into acc[m], which loads at q < 3.
=========  ====================================================================

The vector buses carry the shift (emax - e, clamped to 63) and the clover
scale with each element. The next site's own exponent is taken from the
input register at position 21 (its third own-spinor beat arrives in slot
20), because the 128-bit site-stage word has no room for it. The eight
neighbour exponents are read at 40..47 and in hand by position 63. The
site's emax and e_own switch at the end of position 64, so that position
65 prepares the next site's first element.

The link registers hold three links, used in turn by link number 8n + d.
Link d + 3 replaces link d at the end of position 6d + 4, in the cycle of
link d's last use, which still reads the old value. The link registers
load at the next-site positions 34, 40 and 64 even in the last site's
period, so that the rotation does not slip.

Normalizer
~~~~~~~~~~

At the end of position 3 of the next period the normalizer takes
out(s, r) = lane r acc[s] for s = 0..2 and out(3, r) = lane r acc[3] +
lane 3 acc[r]. Then it forms amax (position 4), the shift (5), the round-up
correction (6) and the rounded mantissas (7), and sends the seven result
beats at positions 9..15. The exponent limits of "Output" act in the shift
stage, which keeps the shift between them. At the upper limit the round-up
is not taken, values that no longer fit in 17 bits after the shift are
marked, and the rounding stage saturates them.

================  ============================================================
beat              ``res_data``
================  ============================================================
0..5              mantissas 4b..4b+3, mantissa i of the beat in bits [16i+15:16i]
6                 exponent in bits [7:0], zeros above
================  ============================================================

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A site's last input beat is its clover beat 8 at position 8. Its first
result beat is at position 9 of the next period. The latency is the number
of unstalled cycles after the cycle of the last input beat up to and
including the cycle of the first result beat: 67 for every site, against
the bound P + 14 = 80. The period is 66 cycles, so the site periods take
264 lane-cycles a site.

The throughput figure counts a stream's unstalled cycles from its first
beat to the last position of its drain, since the preamble, the lead-in
and the drain belong to the workload. They add 720 + 66 + 66 = 852 cycles
to every stream, and the next stream's beats are taken only after the
drain. A stream of T slices therefore takes 66 x 32T + 852 unstalled
cycles, or 264 + 106.5 / T lane-cycles a site: 370.50 at one slice,
285.30 for the five-slice workload and 264.42 at 256 slices. This misses
the required 264 lane-cycles a site for every stream. The testbench
prints the figure as ``lane_cycles_per_site`` and the site periods alone
as ``site_period_lane_cycles_per_site``.

Five-lane derivative
--------------------

The derivative raises the site rate by 25% at the same clock, with the
same ports, registers, macros, clocks, modes, resets and port budgets.
The sequencer, the input unit, the gather, the projector, the link unit,
the lane array and the normalizer change, and everything not named here is
as at four lanes. The ID register reads the same at both levels: the chip
knows which level it places in each slot, so no lane count is given in the
register map.

Periods
   Five sites take 264 unstalled cycles in periods of 52, 53, 53, 53 and
   53. Groups of five count from site 0, so site n has a 52-cycle period
   when n mod 5 = 0. The lead-in counts as n = -1 (53 cycles) and the drain
   as n = S for a stream of S sites. The short period comes first so that
   the site periods of a stream whose site count is not a multiple of five
   still average at most 264 lane-cycles a site. Every position that four lanes ties to the end
   of the period moves with P:

   ===========================================  ======  ======  ======
   event                                        P = 66  P = 53  P = 52
   ===========================================  ======  ======  ======
   bank t read, direction 0 of site n+1         62, 63  49, 50  48, 49
   link stage read, link 2 of site n+1          62, 63  49, 50  48, 49
   exponents of site n+1 in hand, emax formed   63      50      49
   emax, e_own and lane 4's copies switch       64      51      50
   link register loads link 2 of site n+1       64      51      50
   first operands of site n+1 prepared          65      52      51
   ===========================================  ======  ======  ======

   The running maximum of the prefetched exponents ends at 49, as at four
   lanes, so a 52-cycle period has no spare cycle before emax is formed.

Input
   The slots are those of four lanes, with one change: the clover beats of
   a 52-cycle site come one position earlier, beat 0 in the last position
   (52) of the period before and beats 1..8 at 0..7. The lead-in therefore
   carries site 0's clover beat 0, and a period before a 52-cycle site
   carries up to 34 beats. The last beat of a stream, with ``s_axis_tlast``
   high, is at position 7 when the last site has a 52-cycle period (32T - 1
   mod 5 = 0, so T mod 5 = 3). Clover beats go
   straight from the input register into the clover register, one
   position after their slot, and never reach the site stage. The own
   spinor of site n+1 is written to the site stage at 19..21 and read back
   at 22..24 of the same period into the own-spinor register of parity
   (n+1) mod 2, because site n still uses its own bank until lane 4 ends.

Memory ports
   As at four lanes, with the reads that four lanes makes at 62 and 63
   moved to P-4 and P-3 of the same period, as the table above gives. The
   site stage takes only the own-spinor writes and reads. The schedule
   checker runs every access of streams of one to five slices and finds no
   macro with two accesses in a cycle.

Lanes 0 to 3
   The link phase (0..47) is that of four lanes, lane 3 rebuilding the
   third rows. A clover phase of P - 48 cycles (5, or 4 in a 52-cycle
   period) follows, on column q = c - 48 of block 1: lanes r = 0..2 take
   psi_hi[q] on bus V times C1[r][q] into acc[2], and lane 3 takes the same
   element on bus R times C1[3][q] into acc[0], which loads at q = 0.

Lane 4
   Lane 4 takes the other 52 (or 56) clover products of a site on its own
   bus W, one a cycle without a break. It runs across the link phase, so
   it can't take the element that bus V broadcasts to lanes 0 to 2, and
   needs an own-spinor element of its own, as lane 3 does on bus R. Its
   products are block 0 whole, block 1 rows 0..3 at
   the columns that lanes 0 to 3 leave, and block 1 rows 4 and 5. They go in
   the order of the clover beat that holds their entry, so that every
   clover value is used before the next site's beat replaces it. Lane 4
   starts a site at position 3, 7, 6, 5 and 4 of the group's five periods
   and issues its last products at position 2 to 6 of the next period. It
   has two banks of twelve accumulators, one bank for each site parity:
   accumulator 12 (n mod 2) + 3s + r holds out(s, r), and the first
   product into an accumulator loads it. Each bank keeps its own copy of
   emax and of e_own, loaded at the end of position P-2, where the shared
   copies switch to the next site. Lane 4 still issues a site's last
   products after that switch. With the shared e_own, 157 of the 1,692
   lane-4 products of a one-slice stream would be aligned by the next
   site's exponent. The accumulate loop reads the next product's
   accumulator a cycle early into a base register and takes the adder's
   result straight back when two products in a row share an accumulator,
   so the loop never passes a 24-way select.

Normalizer
   At the end of position 3 of the next period the normalizer takes
   out(s, r) = lane r acc[s] for r = 0..2 and s = 0..3, with lane 3
   acc[0] added to out(3, 0). At the end of position 10 it adds lane 4's bank of the site.
   The stages then follow as at four lanes, one position apart from 11,
   and the seven result beats leave at positions 16..22. The normalizer's
   emax is the site's until position P-2 of the next period.

Latency and throughput
   The last input beat of a site is its clover beat 8, at position 8 (7 in
   a 52-cycle period). The first result beat is at position 16 of the next
   period, so the latency is 61 unstalled cycles for every site, against
   the bound of the shorter period plus 14, 66. Five sites take 264
   cycles. A one-slice stream of 32 sites takes 1,689 product cycles, so
   its site periods take 263.91 lane-cycles a site, and two, three and four
   slices give 263.98, 263.96 and 263.98. The preamble, the lead-in and the
   drain add 720 + 53 + 52 = 825 cycles to a stream whose site count is a
   multiple of five, and 826 to any other. The throughput figure is 392.97
   lane-cycles a site at one slice and 289.78 for the five-slice workload.
   The testbench's latency figure is the latency less the shorter period,
   9 against 14.

Size and outline
   About 62,000 synthesized cells are planned: the four-lane 47,328, a
   fifth lane, lane 4's 24 accumulators against a lane's four, the second
   own-spinor bank, the accumulator and clover selects and the
   normalizer's wider sums. At the four-lane ratio that is about 10,600
   um2 of cells and about 78,000 placed cells in the routed block.
   Synthesis gives 60,067 cells (3.1% under the plan). The first routed
   layout (run 12) had 78,643 placed cells, 64,643 of them before the
   clock trees. As at four lanes, hold repair at the fast corner gave the
   largest share, and 9,481 of its 13,086 buffers sat on scan hops (run
   18). With the chains in clock-leaf order and the hold repair of release
   1.2 the routed block holds 66,926 placed cells, with 1,393 hold buffers,
   699 of them on scan hops (run 24). The planned size of the routed
   five-lane block is about 67,000 placed cells.

   ==================================  ======  =======  ===========
   origin, routed                      run 24  share    run 12
   ==================================  ======  =======  ===========
   from synthesis                      59,525  88.9%    59,533
   repair buffers and inverters        3,904   5.8%     3,911
   hold buffers                        1,393   2.1%     13,086
   clock tree buffers                  902     1.3%     905
   scan enable tree and lockup latch   525     0.8%     524
   repair re-mapped gates              264     0.4%     271
   port buffers                        278     0.4%     278
   tie cells                           135     0.2%     135
   placed cells                        66,926           78,643
   ==================================  ======  =======  ===========

   The hold buffers of run 24 by origin: 684 on scan hops between leaves
   below different clock gates, 6 between leaves below one gate and 9
   behind the scan_in ports; 280 in front of the input unit's registers,
   134 in the projector, 99 in the normalizer, 70 in the lanes, 56 in the
   register file, 36 at SRAM inputs, 16 in other units and 3 in front of
   both scan and data pins.

   The outline is 3:2, north-south long, at 54% starting utilization. The
   derivative's synthesis gives 10,464 um2 of cells, counting each flop at
   the area of its scan twin, and with the six macros (13,981 um2) the core
   at 54% is 45,268 um2, 173.72 x 260.58 um. On the site and row grid that
   is 174.096 x 261.360 um (45,502 um2, 53.7%), fixed at the derivative's
   RTL freeze. It is 12% larger than the four-lane outline and does not fit
   a four-lane slot of the chip, so the derivative needs slots of its own.
   ``make LEVEL=dslash_tile_l5 outline`` repeats the derivation. The floorplan keeps the west-to-east order and places
   lane 4 next to the normalizer, since lane 4's results reach the
   normalizer last.

Three lanes
   A period is 88 cycles. A direction takes eight cycles, six of link
   products and two in which each lane forms one third-row entry from bus
   V and bus R into a fifth accumulator, and the clover phase takes 24
   cycles on bus V (64..87). The bank reads move to 8d - 4, the link reads
   to 8d - 14, the prefetch to 54 + d and the last four link slots to
   35..38. The latency is 89 against a bound of 102, and the site periods
   take 264 lane-cycles a site.

Stall and freeze
----------------

``res_hold`` is registered into ``hold_q``. A slot in an unstalled cycle
without a handshake sets the owed flag, which a handshake clears, and
``starve_q`` is the owed flag. Both are reset by ``rst_n``.

.. code-block:: text

   stall_q       = hold_q | starve_q
   s_axis_tready = ((slot & ~stall_q) | owed) & ~hold_q
   res_valid     = out_valid & ~stall_q

In a cycle with ``stall_q`` no pipeline register loads and every SRAM
``ce_in`` and ``we_in`` is low. Only the stall flags, the input register
that takes an owed beat and the macro wrappers' read holding registers load
in a stalled cycle. Every register group sits behind a ``dslash_clock_gate``
whose enable is its own enable and ``~stall_q``, ORed with the active reset.

Seen from the ports, with both flags low after reset:

.. code-block:: text

   hold_q(t+1) = res_hold(t)
   owed(t+1)   = (s_axis_tready(t) & ~s_axis_tvalid(t)) | (owed(t) & hold_q(t))

A testbench uses these two lines to count unstalled cycles.

Clocks, resets and modes
------------------------

=========  ==========  =========================================================
clock      period      notes
=========  ==========  =========================================================
clk        1.0 ns      core
cfg_clk    2.0 ns      AXI4-Lite and registers; rises with every other clk edge
=========  ==========  =========================================================

The two clocks come from one source and are timed together, single-cycle at
the 1 ns relation. There are no synchronizers. Both resets are synchronous
and active low: ``rst_n`` for the clk domain, ``cfg_rst_n`` for the cfg_clk
domain. Datapath registers have no reset.

- ``rst_n`` alone: the stream state, stall flags, counters and STATUS
  return to reset. ``s_axis_tready`` and ``res_valid`` are low while it is
  asserted. The register file keeps SLICES, and reads of the counters
  return zero. After release the tile waits for a new stream.
- ``cfg_rst_n`` alone: the register file returns to its reset values and
  the AXI4-Lite ready and valid outputs are low. A stream in progress runs
  on with the SLICES value that it sampled.

Modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1, both
clocks run at 10 ns and clock gates pass the clock. There are eight scan
chains.

RTL freeze
----------

The RTL is frozen at commit d00c520. From then on an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit message. Since the freeze the normalizer has changed twice, for
the exponent limits of "Output" (commit 23781ca) and for the sign of a
value that overflows at the ceiling (commit 1a8e84e, release 1.6).

The lane-count parameter and the five- and three-lane logic came after
release 1.0. At four lanes they left the synthesized netlist equal byte
for byte to release 1.0's until release 1.6 changed the normalizer. The
derivative's RTL is frozen at commit 74db892, with its outline, after its
first full pass (run 12), whose placed and routed timing called for no
RTL change. The same rule holds for it from then on, and release 1.6's
normalizer change applies to it too.

Floorplan
---------

The data flow runs west to east. Stream beats enter on the west edge and go
into the banks and staging macros. The gather and projector sit in the spine
between the banks and send the narrow bus V east, the link unit sits at the
staging macros' pins, and the lanes and the normalizer fill the east side,
ending at the output pins.

Size
   The statement of work asks for about 50,000 placed cells, and the plan
   counted the synthesized logic and the buffers of placement: 47,328
   cells from synthesis and 50,258 once placed. Release 1.0 had 59,438 in
   the routed block, 18.9% over, because hold repair at the fast corner
   added 8,160 buffers, 5,580 of them on scan-chain hops (run 18). The
   chains were stitched by position before the clock trees, so a hop
   often joined flops below different clock gates, 12 to 41 ps apart at
   FF. From release 1.2 each chain is put in clock-leaf order once the
   tree stands, hold repair uses the kit's hold cells and pads no end that
   meets its margin, and each macro has a clock buffer of its own (runs 19
   to 24). The routed block then holds 52,308 placed cells, 4.6% over the
   statement of work, with 1,269 hold buffers, 433 of them on scan hops. The
   planned size of the routed four-lane block is about 52,000 placed
   cells. Release 1.4 adds 754 spare cells and drops the macros' own clock
   buffers, and its routed block holds 53,129 placed cells, 52,375 without
   the spares, with 1,390 hold buffers (run 32). The table below is
   release 1.2's.

   ==================================  ======  =======  ===========
   origin, routed                      run 24  share    run 09
   ==================================  ======  =======  ===========
   from synthesis                      47,058  90.0%    47,067
   repair buffers and inverters        2,308   4.4%     2,447
   hold buffers                        1,269   2.4%     8,160
   clock tree buffers                  620     1.2%     621
   scan enable tree and lockup latch   525     1.0%     594
   port buffers                        278     0.5%     278
   repair re-mapped gates              149     0.3%     170
   tie cells                           101     0.2%     101
   placed cells                        52,308           59,438
   ==================================  ======  =======  ===========

   The hold buffers of run 24 by origin (``make hold-report``): 424 on
   scan hops between leaves below different clock gates and 9 behind the
   scan_in ports; 324 in the normalizer, 181 in front of the input unit's
   registers, 126 in the projector, 57 at SRAM inputs, 56 in the register
   file, 39 in the lanes, 44 in other units and 9 in front of both scan
   and data pins.

   Taps and end caps (4,587), fill and decaps and the six macros are not
   counted. ``scripts/cell_breakdown.py`` makes the table from the routed
   DEF and the synthesized netlist, and ``scripts/hold_origins.tcl`` the
   hold buffers by origin.

Outline
   The outline was derived at RTL freeze and has been fixed since, because
   the chip reserves one outline for each of its 32 tiles. At freeze,
   synthesis gave 7,898 um2 of cells, counting each flop at the area of its
   scan twin, and the six macros are 13,981 um2 (four of 33.25 x 84 um and
   two of 16.72 x 84 um). At 54% the core is 40,517 um2. At 1.5 times as
   tall as wide that is 164.35 x 246.5 um, which rounds up to the site and
   row grid as 164.592 x 247.320 um (40,707 um2). The die is the core. The
   floorplan gives these figures, not a derivation, and its check fails on
   any other die. The exponent limits of "Output" raised the cells to
   8,095 um2, so cells and macros now fill 54.2% of the outline. The 4,587
   taps and end caps and the buffers of placement take that to 55.4% once
   placed.

Macros
   The four banks form a 2x2 block at the north end of the west side. The
   west pair is mirrored (MY) against the west edge with pins east, the east
   pair is R0 with pins west, and the spine between them is 25 um wide. The
   two staging macros stand against the east pair, mirrored with pins east
   towards the link unit and the lanes. Macro corners sit on a 0.432 um
   grid, shared by the sites and the M4 and M5 tracks. Rows keep 2 um from
   every macro, and no row under 14 um is left beside one, since taps can't
   serve it.

Pins
   ``s_axis_*`` on the west edge south of the bank block, where the spine
   opens; ``res_*`` on the east edge; the AXI4-Lite port, clocks, resets and
   scan on the south edge.

Power grid
   M1 rails (doubled on M2 for the vias up to M5), M5 straps at 2.16 um and
   M6 straps at 4.32 um, and a mesh on M7 (10.8 um), M8 and M9 (21.6 um),
   with the block's supply pins on M9. The macros' M4 supply pins join M5
   straps over each macro in a macro grid. Signals use M1 to M7, and M8 and
   M9 carry only power. Static drop is held to 3% a rail with 6 mW for each
   bank and 4 mW for each staging macro.

ECO 1: saturation flag
----------------------

After release 1.2 the solver asked for a way to see that a result was
saturated, so that it can rescale its vectors. ECO 1 adds STATUS bit 2,
SATURATED, to the four-lane block as a functional ECO on its routed
database: release 1.2's in release 1.3, and from release 1.4 the base
revision's with spare cells ("Spare cells" below). The five-lane level
has no ECO 1, and releases 1.0 to 1.2 read 0 in that bit. The register's behaviour and its setting edge
are in the interface note.

Event
   A result saturates when at least one of its 24 output mantissas is
   clamped. That happens only at the exponent's ceiling of 255 (see
   "Normalizer"), in two ways: a value whose magnitude still has a bit at
   15 + s or higher after the shift s (the round-up stage's overflow
   mark), or a value that the round-up would have taken to 32768 or -32768
   while the ceiling refused the round-up. In the model's terms, some
   rounded value lies outside [-32767, 32767]. A zero result never
   saturates.

Cone
   The event is formed from registers that the rounding stage already
   has. The round-up stage gets one flag more, a round-up hit refused at the
   ceiling, which is the round-up decision's gate with the ceiling's other
   polarity. As the result leaves the rounding stage at the end of position
   7 (not stalled), the OR of the 24 overflow marks and that flag sets
   SATURATED. The clear follows FRAMING's: a request register in the
   ``cfg_clk`` domain and its seen register in ``clk``.

   ====================================  =========  =======================================
   new register                          clock      neighbour in layout and scan chain
   ====================================  =========  =======================================
   ``u_normalize.round_up_refused_q``    ``clk``    ``round_up_q``, behind the round-up gate
   ``u_cfg.saturated_q``                 ``clk``    ``framing_q``
   ``u_cfg.clear_saturated_seen_q``      ``clk``    ``clear_framing_seen_q``
   ``u_cfg.clear_saturated_q``           cfg_clk    ``clear_framing_q``, behind the lockup
   ====================================  =========  =======================================

   The RTL change is ``eco/rtl.patch``. Synthesis of the patched RTL, with
   the same script, gives the reference netlist, whose registers keep
   their names.

Layout method
   The frozen RTL, bench, constraints and scripts rebuild the four-lane
   database, and the ECO starts from its final database. The
   stage ``flow/eco1.tcl`` finds every object by query, through any
   buffers and hold cells that repair put on a short path (the round-up gate
   behind ``round_up_q``, the clear request's gate behind
   ``clear_framing_q``, FRAMING's reset, the ports' buffers) and adds the
   cone by hand: 22 gates and the four scan flops, and one inverter more
   where synthesis gives the round-up gate as an OA21 on the ceiling
   flag's QN rather than an AOI21 behind an inverter. Each gate starts at
   the mean place of the cells that it connects to, each flop at its
   neighbour's, and the legalizer moves them into the nearest free sites
   with every start cell locked. Fill is taken out and put back by row and
   site, so only the gaps that the new cells use change. Each flop joins
   its neighbour's clock leaf and scan enable and stands in front of the
   neighbour in its chain. The touched signal nets lose their wires and
   are routed again, while the clock leaves keep theirs. The stage
   ``flow/eco1_repair.tcl`` then repairs hold on every end below the
   flow's 10 ps margin, on the extraction of the edited DEF, with the
   ``clk``-to-``cfg_clk`` paths held to the published clock-port budget,
   58 ps later and 35 ps earlier. The chain list and lengths are rewritten, and a chain that
   gains one flop changes its inversion.

Frozen
   The ECO's sign-off compares the final layout with the four-lane
   block's final DEF and keeps:

   - ports, pins and pin order, because the top integrates the block by
     its LEF;
   - the outline, which the chip reserves for each tile;
   - placement, so that no start cell moves or goes;
   - the clock tree, whose cells, places and sinks set the published
     latency and clock-port skew.

   Its except list names the four new flops, which are new sinks of the
   tree. The other new cells (``eco1_*``) and the fill cells in the gaps
   that they take change no kept item, since no start cell moves and fill
   is not compared. Sign-off fails an except name that matches no change,
   so they are not listed. The figure of cells added counts the new cells,
   and the run record gives the fill that changed.

Targets
   ===========================================  ==========================================
   target                                       bound
   ===========================================  ==========================================
   sign-off of ``dslash_tile_eco1``             SIGNOFF PASS, both modes at SS and FF, the
                                                four-lane block's limits and goals
   equivalence                                  the final netlist proved equal to the
                                                patched RTL's synthesis and to the RTL
   frozen                                       ports, pins, pin order, outline,
                                                placement and clock tree kept
   cells added                                  30 to 200, hold cells included
   nets touched                                 about 30 existing nets
   start cells moved or removed                 none
   clock-port budget at FF                      ``cfg_clk`` up to 58 ps later and 35 ps
                                                earlier than ``clk``
   setup and hold                               at least 0 at SS and FF in both modes
   ===========================================  ==========================================

Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a late fix can go
into the metal masks alone while every cell and its place, fill included,
stays as it is. ECO 1 had no spares to use and changed every layer.

Group
   A group holds what a register or decode fix takes, each cell at the
   smallest drive that the flow allows, abutted in one row:

   ==========================  =====  ==========================
   cell                        count  master
   ==========================  =====  ==========================
   scan flop                   2      ``SDFHx1_ASAP7_75t_L``
   inverter                    2      ``INVx1_ASAP7_75t_L``
   NAND2                       2      ``NAND2x1_ASAP7_75t_L``
   NOR2                        2      ``NOR2x1_ASAP7_75t_L``
   AOI21                       1      ``AOI21x1_ASAP7_75t_L``
   OAI21                       1      ``OAI21x1_ASAP7_75t_L``
   XOR2                        1      ``XOR2x1_ASAP7_75t_L``
   buffer                      1      ``BUFx2_ASAP7_75t_L``
   tie-low                     1      ``TIELOx1_ASAP7_75t_L``
   ==========================  =====  ==========================

   The 13 cells are 6.26 um wide together. Every input of the group, the
   flops' clock, data, scan input and scan enable included, is on the
   group's tie-low cell, and every output is open. Cell names are
   ``spare_G_KIND`` (``spare_12_flop0``, ``spare_12_tie``), and no other
   cell name starts with ``spare_``. A spare flop holds no state and sits
   on no chain and no clock tree until an ECO connects it.

Spread and count
   No logic cell may lie farther than 20 um from a group, measured in a
   straight line from the cell's centre to the group's centre. A
   rectangular grid of pitch p by q leaves at most half its diagonal, so
   a pitch of at most 28.3 um each way meets the rule with some room for
   points that must move. Grid points sit at the centres of equal cells
   of the core: 6 x 9 at four lanes (27.43 x 27.48 um) and 7 x 10 at five
   (24.87 x 26.14 um), since six columns of the 174.1 um core stand
   29.0 um apart. Four more groups go in the south band, where the
   configuration block and the sequencer sit and register fixes fall
   most. They sit between the first row's points, on the four column
   boundaries nearest the mean place of those units' named cells. That
   gives 58 groups (754 cells) at four lanes and 74 (962 cells) at five.

   A point that falls on a macro, within 5 um of one (its halo and the
   column where macro clock cells used to stand) or within 5 um of a
   signal pin (the port buffers) moves to the nearest free stretch of a
   row, measured the same way. The flow reserves no clock-tree channel.
   The points on the bank block collect in the spine and along the
   staging macros' east edge, several groups a few rows apart.

Stage
   ``flow/spares.tcl`` runs in the place stage after global placement and
   before repair and detailed placement, so the legalizer moves the
   logic out of the groups' stretches. Each group is fixed (``FIRM``) in
   its row and orientation, and its list goes to ``spares.txt`` in the
   place stage's folder. The gates, tie cells and tie nets are
   ``dont_touch``, so no repair resizes, removes or buffers them. The
   flops are not, because a ``dont_touch`` flop stops the clock-tree
   builder. Setup and hold see no path through a spare, since its inputs
   are constant.

   Every stage that expects clocked, stitched flops leaves the spares
   out. The place stage's constraint check (``flow/setup_check.tcl``)
   accepts an unclocked or unconstrained pin only on a spare whose input
   pins all sit on its own group's tie cell, the rule that sign-off
   applies to constant pins. The chain stitching and the clock-leaf
   reordering skip ``spare_*``, and the floorplan check counts them apart
   from the scan flops.

Checks
   The floorplan check (``make check-floorplan`` on the placed DEF, and
   ``make check-final-floorplan`` on the final one) counts the groups
   against the level's grid, checks each group's 13 cells, that every
   spare input is on its group's tie cell and every output open, that no
   spare pin is on a chain or a clock net, and measures the largest
   distance from a logic cell to a group. Against the place stage's list
   it shows that no later stage removed, moved or resized a spare. The
   equivalence proofs pass with the spares in the netlist.

   ==============================  ============  ============
   figure                          four lanes    five lanes
   ==============================  ============  ============
   groups                          58            74
   spare cells                     754           962
   largest distance, placed        19.3 um       18.0 um
   area                            98 um2        125 um2
   share of placed cells           1.4%          1.4%
   ==============================  ============  ============

Cost
   Leakage, and about 1.4% more placed cells and 1.2% more cell area.
   Routing changes only by the tie nets, each within its group.

Taking a spare
   A metal-only ECO changes wires and vias alone. Each spare input that
   the fix uses comes off the tie net and goes to its new net, and each
   used output is wired to its loads. The tie net is ``dont_touch``, so
   the ECO must clear that before it moves a pin. A spare flop also takes:

   - a clock leaf of its own clock, the leaf net nearest it, wired to its
     clock pin like any sink of that leaf;
   - the scan enable net of its neighbours on that leaf;
   - a place in a chain stretch of its own clock, its scan input from the
     flop in front and its output to the next flop's scan input, with the
     chain list, lengths and inversion rewritten.

   A ``cfg_clk`` flop joins the ``cfg_clk`` stretch at the tail of chain
   2, behind its lockup latch, as ``u_cfg.clear_saturated_q`` does in
   ECO 1. The group's tie cell stays and keeps the unused inputs low.

ECO 2: periodic time boundary
-----------------------------

The solver also runs streams with a periodic boundary in time, for example
to combine periodic and antiperiodic propagators into one of twice the
time extent. The tile always negates the time links on the boundary
slices. ECO 2 adds SLICES bit 8, PERIODIC, which turns that off for a
stream. It is a metal-only ECO on the final routed database of
``dslash_tile_eco1``: every cell stays where it is, fill included, and
spare cells are wired in. The
register's behaviour and the requests that meet are in the interface note.

Register and use
   PERIODIC is a ``cfg_clk`` register, reset to 0 by ``cfg_rst_n``, that a
   write to SLICES with byte 1's strobe sets to ``cfg_wdata[8]``. It reads
   back at bit 8. The sequencer copies it into a ``clk`` register on the
   edge that transfers a stream's first beat, the same edge at which it
   takes SLICES, and ``rst_n`` resets the copy to 0. While the copy is 1
   the sequencer's ``first_slice`` and ``last_slice`` flags are held low,
   so the link unit's boundary term negates neither the backward time
   link on the first slice nor the forward one on the last. The flags are
   gated where they leave their registers, so the existing nets to the
   link unit carry the gated flags and no new long net is needed.

Cone
   The RTL change is ``eco/eco2/rtl.patch``, applied after ECO 1's. On
   the four-lane layout of release 1.6 the stage maps it onto 24 spare
   cells in nine groups. The distance is from the cell to the farthest pin
   that it drives.

   =====================================  ==========  =======  =========
   function                               cell        group    distance
   =====================================  ==========  =======  =========
   buffer of ``cfg_wstrb[1]``             BUF         0        69.6 um
   buffer of ``cfg_wdata[8]``             BUF         57       53.7 um
   PERIODIC (``cfg_clk``)                 SDFH        54       10.8 um
   write decode                           NAND2       54       0.3 um
   byte 1 write                           NAND2       54       2.6 um
   write enable                           NOR2        54       2.3 um
   hold term                              NOR2        54       1.9 um
   write mux                              AOI21       54       14.1 um
   reset term                             NOR2        2        12.4 um
   read decode, address bits 0, 1, 3,     NOR2        2        2.6 um
   5 to 7
   read decode, address bits 2 and 4      NOR2        55       13.4 um
   read select                            NAND2       2        2.2 um
   old read value inverted                INV         2        2.5 um
   read OR                                OAI21       2        8.7 um
   PERIODIC into the ``clk`` domain       INV         54       26.5 um
   stream copy (``clk``)                  SDFH        55       18.8 um
   copy hold term                         NOR2        55       1.9 um
   copy load mux                          AOI21       55       30.6 um
   copy reset term                        NOR2        8        31.4 um
   stream copy for the flags              INV         55       57.3 um
   copy repeater 1                        BUF         14       74.2 um
   copy repeater 2                        BUF         27       27.6 um
   ``first_slice`` gated                  NOR2        33       7.6 um
   ``last_slice`` gated                   NOR2        33       6.7 um
   =====================================  ==========  =======  =========

   The write decode reuses the two SLICES address decodes and the write
   handshake of the SLICES group's clock-gate enable, and the reset term
   the inverted ``cfg_rst_n`` on that enable's B inputs. The read decode
   reuses the existing OR3 and inverters of the read multiplexer's address
   bits. The copy's load is the sequencer's first-beat net, and its reset
   the nearest inverted ``rst_n`` net whose wiring stays on M1 to M5.
   The SDFH has only QN, so each register holds the inverse of its value
   and the gates around it take that polarity. The port buffers are there
   because sign-off wants a buffer on every digital input, and the two
   ports had no load before. An SDFH's QN is weak, so the long wire out of
   each new flop is driven by an inverter beside it, and where the flags
   lie far from the copy, spare buffers repeat the copy about every 70 um
   on the way (two on the four-lane layout, where the copy sits 202 um
   from the flags).

Hold
   No cell can be added, so each new path meets hold with spare cells and
   wire. The stage times each new register's D at FF on the start
   database's extraction with the new cells joined, before any delay
   stage is chosen, against 10 ps over the sign-off margin from the ports
   and inside a clock, and the published bound plus 3 ps from the other
   clock. A path that is short takes spare buffers, or inverter pairs
   where no buffer is within 15 um, one stage at a time.

   =========================================  ==========  ===========  ======
   path                                       target      estimate     stages
   =========================================  ==========  ===========  ======
   ports into PERIODIC                        10 ps       33.6 ps      0
   ``cfg_clk`` into PERIODIC (own hold mux)   10 ps       33.6 ps      0
   ports into the copy (``s_axis_tvalid``,    10 ps       63.8 ps      0
   ``rst_n``)
   ``clk`` into the copy                      10 ps       63.8 ps      0
   ``cfg_clk`` into the copy (crossing)       38.6 ps     84.6 ps      0
   =========================================  ==========  ===========  ======

   The cone's own gates give every path its delay, so no delay stage is
   taken. The read bit's paths and the gated flags' paths gain one gate
   each on nets that repair had already padded. The sign-off figures of
   each path are in the run record.

Clock leaves
   A new sink loads its leaf by its pin and a branch of wire, which delays
   every register on the leaf and can move the clock-port budget. Before a
   leaf is taken, the stage adds the load (0.6 fF and 0.2 fF per um of
   branch) to the start extraction and times every crossing and port
   path into the leaf's registers again. A load set on a net replaces the
   net's extracted wiring with a lumped capacitance, so the change is
   taken between the lumped wire alone and the lumped wire with the load,
   and added to the extracted slack.

   ==========================  =====  ==========  ==========  ===============
   leaf                        ends   new load    crossings   port hold at FF
   ==========================  =====  ==========  ==========  ===============
   ``clknet_leaf_3_cfg_clk``   4      2.8 fF      none        16.2 -> 15.0 ps
   ``clknet_leaf_51_clk``      11     4.4 fF      42.7 ->     14.6 -> 13.0 ps
                                                  41.1 ps
   ==========================  =====  ==========  ==========  ===============

   The ``cfg_clk`` leaf is that of ``u_cfg.clear_counters_q``, the
   nearest register of the ``cfg_clk`` tail whose scan nets stay on M1 to
   M5. The ``clk`` leaf is that of ``u_sched.owed_copy[9]``, next to the
   copy. Its crossings from ``cfg_clk`` keep 41.1 ps against the published
   35 ps early bound.

Scan
   PERIODIC goes in chain 0's ``cfg_clk`` tail behind the lockup latch,
   in front of ``u_cfg.clear_counters_q``. The copy goes in chain 0 too,
   in front of ``u_sched.owed_copy[9]``. Each takes its neighbour's scan
   enable net and scan input and drives its neighbour's scan input, and a
   neighbour whose scan input or scan enable net has wiring above M5 is
   passed over, since those nets are routed anew. Chain 0 grows to 1,335
   flops and keeps its inversion, since every SDFH inverts.

Layout method
   ``flow/eco2.tcl`` opens the ECO 1 level's final database and finds every
   object by query. For each gate it takes the free spare of the right
   kind whose group is nearest the mean place of what it connects to.
   It clears ``dont_touch`` on each taken cell and its group's tie net
   only, cuts the taken inputs from the tie net and makes the new
   connections. No cell is added, removed, moved or resized, and the
   buffer-inserting hold repair does not run. Before the edited database
   is written, the stage times the slew with each net routed anew at 0.2
   fF a micron of its pins' half perimeter and stops on any pin over its
   limit, and it stops on any net routed anew whose old wiring reaches
   above M5. The edited database is written as a DEF with the touched
   nets unrouted.

   ``flow/eco2_route.tcl`` routes only the touched nets in a session
   opened from that DEF, with every other net made special and its wiring
   held as special wiring, signal nets on M1 to M5 and the two clock
   branches on M2 to M5. The routed nets are spliced into the edited DEF,
   and a check compares every other net's wiring with the start byte for
   byte, lists the masks that changed and fails on any change to V5 to V9
   or M6 to M9. The router's rule check then runs
   over the whole die, the clock-port budget is checked on the extraction
   of the routed layout, and fill and the GDS follow.

Masks
   Signal connections and clock branches on M1 to M5 change M1 to M5 and
   V1 to V4. V0, M6 to M9 and V5 to V9 must stay as they are, and M8, M9
   and their vias carry power only.

Frozen
   The ECO's sign-off compares the final layout with the ECO 1 level's
   final DEF and keeps ports, pins and pin order, the outline, the base
   layers (every cell and its place) and the clock tree. Its except list
   names the two taken spare flops, which are new sinks of existing
   leaves. The layers entry names the masks that the run leaves unchanged.

Targets
   ===========================================  ==========================================
   target                                       bound
   ===========================================  ==========================================
   sign-off of ``dslash_tile_eco2``             SIGNOFF PASS, both modes at SS and FF, the
                                                four-lane block's limits and goals
   cells added, removed, moved and resized      0
   spares taken                                 listed with group and distance
   nets routed                                  listed with their reason
   masks changed                                listed, none of M6 to M9 or V5 to V9
   setup and hold                               at least 0 at SS and FF in both modes
   clock-port budget at FF                      ``cfg_clk`` up to 58 ps later and 35 ps
                                                earlier than ``clk``
   equivalence                                  the final netlist proved equal to the RTL
                                                with both patches
   scan shift                                   all eight chains at their new lengths
   four-state check                             passes on the patched RTL
   DRC                                          every window that holds the ECO's wires
                                                judged
   ===========================================  ==========================================
