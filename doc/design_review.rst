Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked
concrete cases through it and recomputed its budgets (outline, macro fit and
pin edges, pins per edge, beats per site, the P + 14 latency, the cell count
at four lanes and the west-to-east timing at SS) and reported only faults
they could show. Every finding was fixed in the plan before the
specification was written. R13 to R15 came later, from a second reading of
the plan against the requirements in which nothing was run. The table gives
each finding with the test or run that covers it. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A half-spinor element is the sum of two 16-bit mantissas, so
       -32768 + -32768 needs 17 bits and 32767 - (-32768) wraps on a
       16-bit operand. A clover entry with imaginary part -32768 has no
       16-bit conjugate.
     - high
     - Buses V and R carry 17 bits, multipliers are 17x16, and conjugation
       and negation are sign controls inside the multiplier.
     - bench run ``test=fullscale``; model self-test of full-scale sites
   * - R2
     - The kit's SRAM models OR a write into the old word and start as X, so
       a rewritten bank word reads old OR new and a four-state run reads X.
     - high
     - The project's own behavioural model of each macro (overwrite, X on
       ``rd_out`` after an edge with ``ce_in`` low), named as the macro's
       model for sign-off.
     - ``test=workload`` (5 slices, 160 sites: banks rewritten, staging
       rings wrapped); gatesim with the models named in sign-off
   * - R3
     - With every register group gated by the stall, ``hold_q`` freezes at
       1 and the tile stalls for good; a synchronous reset during a stall
       never reaches a gated flop.
     - high
     - Stall flags and their copies on ungated clocks with reset; every
       gate enable ORed with the active reset.
     - ``test=reset`` (reset during a hold, during starvation and in
       mid-traffic)
   * - R4
     - A slot in a held cycle counted as starvation and lost a beat; with
       ``s_axis_tready`` only in slots, a missed last slot froze the tile.
     - high
     - Owed flag set only by an unstalled slot without a handshake;
       ``s_axis_tready = ((slot & ~stall_q) | owed) & ~hold_q``.
     - ``test=random`` at four densities; holds and starvation aimed at
       every kind of slot in ``test=fullscale``, ``boundary``, ``roundup``
       and ``twostreams``
   * - R5
     - The last site's period opened slots for a site that never came; the
       first site had no previous period for its rebuild and prefetch.
     - high
     - The stream ends after SLICES slices, checked against
       ``s_axis_tlast``; a lead-in period precedes site 0 and a drain
       period follows the last.
     - every run checks the last site; ``test=twostreams``
   * - R6
     - At a slice change the prefetch of the next slice's first site read a
       bank still being filled, and a read and a write met on one
       single-port bank.
     - medium
     - Halo-first fill order, fixed write positions that no read uses, and
       the model's port check.
     - model schedule check at 3, 4 and 5 lanes; ``test=boundary``; the
       RTL's assertions on bank accesses at a slice change
   * - R7
     - With the fill share last in the packet the site's last beat moved
       with the share, and the latency varied by up to 9 cycles.
     - medium
     - Fill first in the packet, fixed slots, the last clover beat last.
     - latency equality in every bench run
   * - R8
     - Negating rows 0 and 1 of a boundary time link before the rebuild
       leaves row 2 unchanged.
     - medium
     - All three rows are negated at the lane operand after the rebuild.
     - ``test=boundary``; every run with T > 1
   * - R9
     - An exponent taken from the leading bit alone lets 32767.5 round to
       32768.
     - medium
     - The exponent is raised by one when the largest value would round
       past 32767.
     - ``test=roundup`` (cases roundup and ties); model self-test
   * - R10
     - The order of shift and phase was open, and a floor shift does not
       commute with negation.
     - low
     - Shift toward minus infinity, then the phase, then the add.
     - ``test=random`` (wide exponent spread); model self-test
   * - R11
     - The own spinor lived east of the banks but was driven onto bus V
       from the projector in the west spine; one cycle's clover entries
       spanned several staging words.
     - low
     - The link unit drives bus V in the clover phase and holds both
       clover blocks in a 1,152-bit register.
     - ``test=workload``; first synthesis cell count
   * - R12
     - Found while writing the specification: the last slice's packets carry
       no fill, but ``s_axis_tlast`` arrives only with the last beat, so the
       tile could not know in time that the fill slots of the last slice
       stay empty, and they would starve.
     - high
     - The number of slices comes from the SLICES register, sampled with a
       stream's first beat; ``s_axis_tlast`` is checked against it and a
       mismatch sets STATUS.FRAMING.
     - ``test=regs`` (FRAMING); every run with T > 1 ends on its last slice
   * - R13
     - The output exponent emax + s - 14 wrapped modulo 256. A zero result
       at a small emax wrapped to a large exponent, which then dominated
       every site that read it back as a neighbour, and large sums at the
       top of the range wrapped to small exponents. Keeping input exponents
       in 14..231 did not help, since results fed back leave that range.
     - high
     - A zero result takes exponent 0. Otherwise the shift is kept between
       14 - emax and 269 - emax, rounding once at the larger shift at the
       low end and saturating mantissas at +-32767 at the high end. Any
       input exponent is allowed.
     - ``test=boundary``, whose second case ``extremes`` has zero sites,
       exponents 0..9 and 240..255 and round-ups at exponent 255; the
       normalizer bench (``make unit``); model self-tests of both limits
   * - R14
     - The tile cannot see the last slice coming from ``s_axis_tlast``, and
       a slice count that ``cfg_rst_n`` or a write could change in mid-stream
       would misframe the stream just the same.
     - high
     - Already settled by R12. SLICES is sampled with the stream's first
       beat and held to its end, so neither a write nor ``cfg_rst_n``
       changes a running stream, and a ``s_axis_tlast`` that breaks the rule
       sets STATUS.FRAMING.
     - ``test=cfgreset`` (``cfg_rst_n`` in a two-slice stream, which ends
       right); ``test=regs`` (SLICES written in mid-stream, ``s_axis_tlast``
       early and missing)
   * - R15
     - After ``rst_n`` alone in mid-traffic nothing said what the stream
       source and the result sink must do. A source that kept its beat valid
       and went on, or a sink that kept counting beats, lost framing without
       an error.
     - medium
     - ``rst_n`` resets source and sink too. The first beat after the release
       is beat 0 of a preamble and the sink restarts its beat count. A source
       that goes on with the old stream sets STATUS.FRAMING with the old
       ``s_axis_tlast``.
     - ``test=reset`` (in mid-packet with the beat held valid, three beats
       into a result, and a source that goes on with the old stream)

Five-lane derivative
--------------------

The five-lane section of the plan was reviewed before its RTL was written
(D1 to D4). The section of the specification was then reviewed again by a
reviewer with no part in the five-lane design, who was given the
requirements and the specification, worked cases through it and ran the
model's schedule checker on them (D5 to D16). Every finding was fixed in
the specification or the model before the RTL was frozen, or is answered
in the row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Lane 4 issues a site's last clover products at positions 2 to 6 of
       the next period, after the own exponent has switched to the next
       site's at P - 2. The schedule checker asked only for emax, so it
       passed a schedule in which such products were aligned by the wrong
       exponent.
     - high
     - Each lane-4 bank keeps its own emax and e_own, loaded at P - 2. The
       model holds e_own as a register and the checker requires it for
       every clover product.
     - Model self-test ``test_shared_own_exponent_fails`` (157 lane-4
       products of a one-slice stream lack their site's e_own); five-lane
       ``test=random,seed=3,case=alternating``, whose own exponents
       alternate far above and below the neighbours'. An RTL copy with the
       shared shift gave 257 wrong beats on it.
   * - D2
     - The 56,000-cell estimate counted one bank of twelve accumulators.
     - medium
     - Estimate of about 62,000 cells, and a cell ceiling of twice that.
     - Synthesis at three, four and five lanes, against the estimates (run
       11).
   * - D3
     - Lane 4's accumulate loop would read, add and write through a 24-way
       select in one cycle, where a four-lane lane has two or four.
     - medium
     - Base register read a cycle early, with a bypass when two products
       in a row share an accumulator.
     - Placed timing at SS at five lanes, with the worst lane-4 paths in
       the record (run 12).
   * - D4
     - With the 52-cycle period last in each group, the site periods of a
       one-slice stream take 264.06 lane-cycles a site, over the limit, and
       a truncating division printed 264.
     - low
     - The 52-cycle period comes first in each group. The figure is
       printed unrounded.
     - Model self-test ``test_short_period_last_fails``; five-lane
       workload runs of one to four slices (``make bench5``, cases
       ``small``, ``boundary``, ``ties``, ``alternating``), each figure
       equal to the model's by ``make figures``.
   * - D5
     - The planned cells need a core about 12% larger than the four-lane
       outline, which the chip reserves for each tile, and the section
       gave neither the area nor the conflict.
     - high
     - The derivative has its own outline, derived from its synthesis, and
       needs slots of its own in the chip. The specification gives its
       cells, area and placed estimate.
     - The derivative's floorplan check on its own outline (run 12).
   * - D6
     - The four-lane bench measured throughput from site 0's first result
       to the last site's, which leaves out one period and gives 264.03
       at five lanes, over the limit once printed unrounded. The latency
       figure was undefined at five lanes.
     - high
     - The bench measures lanes times the sum of the site periods over the
       sites, and gives the latency less the shorter period (9).
     - ``make figures``: every stall-free run's printed figure equals the
       model's, at three, four and five lanes.
   * - D7
     - The memory-port paragraph placed the P - 4 and P - 3 reads one
       position late before a 52-cycle period. Placed that way the checker
       fails at site 1.
     - medium
     - One table of the positions tied to the period end, for P = 66, 53
       and 52.
     - The bench's slot table, compared with the model's at three, four
       and five lanes for one to three slices (no mismatch); every
       five-lane run bit-exact.
   * - D8
     - Positions 63 to 65 of four lanes (link register load, emax formed,
       first operands) were not restated, and the list of changed units
       left out the sequencer and the input unit. A 52-cycle period has
       no spare cycle before emax is formed.
     - medium
     - The table of period-end positions, the list of changed units and
       the missing margin are in the specification.
     - Five-lane runs of one to four slices and two streams back to back
       (``make bench5``).
   * - D9
     - When T mod 5 = 3 the stream's last beat is at position 7 of a
       52-cycle period, where the four-lane input unit expects it at 8.
     - medium
     - The specification gives the moved position, and the input unit
       expects ``s_axis_tlast`` there.
     - ``test=regs`` ends with a three-slice stream without and then with
       ``s_axis_tlast``. An input unit that expects it at 8 fails both.
   * - D10
     - The interface note gave only the four-lane latency and slot table,
       and the ID register reads the same at both levels.
     - medium
     - The interface note gives each level's latency and slots. The ID
       stays the same, because the chip knows which level stands in each
       slot.
     - The latency check of every bench run at each lane count.
   * - D11
     - The plan spoke of a lane-count parameter and a three-lane bench
       that the repository did not yet have.
     - medium
     - ``LANES`` is a parameter of the top, and three lanes elaborate and
       pass.
     - ``make bench3``.
   * - D12
     - The four-lane statements "no clover slot in the lead-in" and "at
       most 33 beats a period" do not hold at five lanes.
     - low
     - Both are corrected in the five-lane section.
     - The bench's slot table at five lanes.
   * - D13
     - "lane r acc[s] for lanes 0 to 3" implied a colour 3.
     - low
     - Reworded to r = 0..2 and s = 0..3.
     - The checker's snapshot contents; the normalizer bench at five
       lanes.
   * - D14
     - Bus W's operand selects, the second snapshot's add and the larger
       stall fan-out had no timing budget.
     - low
     - Selects registered a cycle ahead, the bank select registered at the
       first snapshot.
     - Placed timing at SS at five lanes (run 12).
   * - D15
     - Lane 4 does not take the broadcast element, which the requirements
       describe for every lane.
     - low
     - The specification states the departure and its reason: lane 4 runs
       across the link phase on its own own-spinor element, as lane 3 does
       on bus R.
     - None; documentation.
   * - D16
     - The section cited review items by number.
     - low
     - The reasons stand in the text, without the labels.
     - None.

After release 1.1
-----------------

One finding came from the five-lane equivalence proof (run 15). The table
gives it with the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D17
     - Lane 4 reads its 24-entry accumulator bank with a 5-bit target
       (the base register's load). The RTL gives x past entry 23, and the
       five-lane equivalence proof lets that x take any value. Nothing
       showed that such a read never reaches an output.
     - medium
     - A simulation assertion beside the RTL's other assertions, outside
       synthesis: whenever the value read is taken (this lane's write is
       in the combine stage, the pipeline moves, and neither a fresh load
       nor the bypass takes its place), the target is below 24. The
       netlists are unchanged.
     - Every five-lane bench run, where the assertion runs; ``make
       check-bank-target-damaged``, which passes only when the assertion
       fails on a copy of the RTL whose targets all point past entry 23.

ECO 1
-----

Three findings came from a review of the plan for ECO 1 ("ECO 1: saturation
flag" in the specification) before the first patch. The table gives each
with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A ``cfg_clk`` clear-request flop stitched into the nearest scan hop
       lands between two ``clk`` flops with no lockup latch, and new
       paths between the clocks repaired only to the flow's 33 ps leave
       about 35 ps where release 1.2 publishes 58 ps. A top built to the
       integration notes then misses hold on the new flop's scan input at
       FF, and the chain table becomes false.
     - medium
     - Each new flop hangs on its neighbour's clock leaf and stands in
       front of that neighbour in its chain, and the ``cfg_clk`` flop in
       front of a ``cfg_clk`` flop behind the lockup latch, which the
       ECO stage checks. The chain list and lengths are rewritten. The
       repair holds the ``clk``-to-``cfg_clk`` paths to the published
       58 ps.
     - ``make clock-budget`` and ``make scan-shift`` at the ECO level, and
       the ECO's sign-off (crossings and hold in both modes).
   * - E2
     - Hold repaired on the new paths alone: rerouting moves wires beside
       the touched nets, and an old end at release 1.2's +5.7 ps at FF can
       go negative at sign-off.
     - medium
     - After the ECO route, hold is repaired on every end below the
       flow's margin, old ones included, on the extraction of the edited
       layout. The cells that it adds and the nets rerouted are listed in
       the run record.
     - The ECO's sign-off hold at SS and FF in both modes, and the
       ``[frozen]`` figures and except list in the run record.
   * - E3
     - Copying the clamp conditions back to registers takes at least 176
       cells and likely 500 to 800, since they are merged into each
       mantissa's select, and loads about 460 existing nets.
     - low
     - The event is formed from the registered overflow marks and one new
       round-up-stage flag, and the patch is written for a small cone.
     - Cells added and nets rerouted in the ECO's run record, against the
       budget of 30 to 200 cells and about 30 touched nets.

Spare cells
-----------

Four findings came from a review of the base revision with spare cells
("Spare cells" in the specification) before the first script. The table
gives each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - About 110 spare flops with clock, data, scan input and enable on a
       tie cell. The place stage's constraint check lists every register
       clock pin without a clock and stops, so CI's flow fails. The
       floorplan check counts them as scan flops whose enable is not
       ``scan_en``, and the chain stitching and leaf reordering stop on a
       flop with no clock from a port.
     - high
     - Every spare carries the prefix ``spare_``. The place stage's check
       accepts an unclocked or unconstrained pin only on a spare whose
       input pins all sit on its own group's tie cell
       (``flow/setup_check.tcl``). Stitching and reordering skip the
       spares, and the floorplan check counts them apart.
     - CI's flow through placement with the spares in, and
       ``make check-spares-damaged``, in which the check stops on a spare
       flop with its data input untied and on an ordinary flop with its
       clock cut.
   * - S2
     - The published clock-port budget (``cfg_clk`` up to 58 ps later and
       35 ps earlier than ``clk`` at FF, 56 and 39 ps at five lanes) is
       what release 1.2's layout happened to give. Its repair setting
       guarantees 25 ps, so a new layout can pass the flow and sign-off
       at 35 ps and leave a top closed to 58 ps with hold misses of up to
       33 ps.
     - high
     - The layout stages repair the paths between the clocks to the
       published bound plus sign-off's 8 ps, less the flow's 10 ps margin
       (``flow/port_skew.tcl``, from the level's ``clock_budget``), and
       ``make clock-budget`` fails below the published figures.
     - ``make clock-budget`` at both levels and at the ECO level, which
       runs among the own checks of ``make signoff``.
   * - S3
     - 45 groups on a 5 x 9 grid (32.9 x 27.5 um) leave a logic cell
       21.2 um from the nearest group once the points on macros are
       moved, and 55 at five lanes leave 20.9 um. The 20 um rule had no
       stated measure.
     - low
     - The distance is measured in a straight line between the centres of
       the cell and the group. The grid pitch is at most 28.3 um each way
       (6 x 9 at four lanes, 7 x 10 at five, since six columns of the
       174.1 um core stand 29.0 um apart), with four more groups in the
       south band.
     - The floorplan check's largest distance at both levels, placed and
       finished, and ``make check-spares-damaged``, in which it fails with
       one group taken out.
   * - S4
     - The ECO 1 script looks up the round-up flag's AOI21, its inverter
       on ``at_ceiling_q`` and FRAMING's NOR2 as direct drivers. On a new
       layout hold repair can put a hold cell on any of these short paths,
       and the script then stops, which leaves the later metal-only ECO no
       start.
     - medium
     - ``flow/eco1.tcl`` finds every driver through buffers and hold
       cells, the input ports' buffers and the nets it compares included.
     - ECO 1 made again on the new four-lane base, with ``[frozen]`` and
       sign-off passing, in its own run record.

Five findings came from a review of the ECO 2 plan ("ECO 2: periodic time
boundary" in the specification) before the first script. The table gives
each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The ``clk`` copy joins the sequencer's stream-start gated leaf
       beside the SLICES copy. Its pin and a 10 to 20 um branch add 2 to
       4 fF, which delays every register on that leaf. The SLICES
       crossing from ``cfg_clk`` ends there and keeps the published 35 ps
       early bound by 0.4 ps, so the clock-port budget fails with no cell
       addable to mend it. The ECO router also moves neighbouring nets and
       clock trunks unless they are held.
     - high
     - The copy is a plain ``clk`` flop with a load mux on a leaf of its
       own choosing. Before a leaf is taken, the stage adds the new load
       to the start extraction and times every crossing and port path
       into the leaf's registers again. The touched nets are routed in a
       session from the DEF with every other net held.
     - ``make clock-budget`` in the ECO's stages before fill, against 58
       and 35 ps at FF, and the run record's table of both leaves' ends
       before and after (``make eco2-report``).
   * - P2
     - The hold budget missed the ``cfg_clk``-to-``clk`` crossing into the
       copy, which needs about 47 ps after clock-to-output, and the
       ``s_axis_tvalid`` path into a copy with a mux. The read decode from
       eight address bits takes about eight spare cells, so 10 to 20
       gates is too few.
     - medium
     - Each new path's hold is timed on the start extraction with the cone
       joined before any delay stage is chosen, and spare buffers or
       inverter pairs are added until it holds. The cone takes 24 cells in
       nine groups on the four-lane layout of release 1.6.
     - Hold at SS and FF in both modes at sign-off, and the run record's
       table of each path's target, estimate, stages and slack.
   * - P3
     - The base sets ``dont_touch`` on every spare gate and tie cell, and
       the database refuses to connect or disconnect a pin of a
       ``dont_touch`` cell, so the ECO script stops at its first gate.
     - medium
     - The stage clears ``dont_touch`` on each taken cell and its tie net
       only. Untaken spares keep it, and the floorplan check confirms that
       from the database against the stage's list of taken spares.
     - The ECO stage runs through on the database. The floorplan check on
       the ECO layout passes, and ``make check-eco2-spares-damaged`` shows
       it failing on a copy with an untaken spare's ``dont_touch`` cleared
       and on one with a taken spare moved.
   * - P4
     - An AND at the link unit's boundary term needs the copy on a new net
       of 60 to 220 um to the ``matrix_neg`` registers, and an x1 spare
       output reaches the kit's transition limit at SS near 150 um.
     - medium
     - ``first_slice`` and ``last_slice`` are gated with the inverted copy
       at their drivers in the sequencer, so the existing repaired nets
       carry the gated flags. The RTL patch is written the same way.
     - Slew, capacitance and fanout at sign-off, and the bench's periodic
       run on the ECO's final netlist in sign-off's gate-level check.
   * - P5
     - No change above M5 can't hold for the clock branches, since the
       flow routes clock nets on M5 and M6 and lowering the top layer on a
       routed database stops at the old guides.
     - low
     - Signal connections are routed on M1 to M5 and the clock branches
       on M2 to M5 in the held session. The run lists the masks that
       changed, and ``[frozen]`` ``layers`` names only those left
       unchanged.
     - The run record's list of changed masks, and ``[frozen]`` at
       sign-off.
