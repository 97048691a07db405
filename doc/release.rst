YENISEI-DSLASH tile releases
============================

Release 1.6
-----------

Release 1.6 repairs the normalizer at every level and lays out all four
levels again. A negative value that overflows at the exponent ceiling now
saturates to -32767. Before, one whose truncated value wrapped in 17 bits
(a sum that rounds to -32768, -98304, -163840 and so on at a kept shift)
came out +32767. Two groups of simulation checks no longer stop legal
runs: the sequencer's owed-flag check after a one-edge ``rst_n`` pulse,
and every unit's checks in and after shift mode, which now stand down from
shift mode until ``rst_n`` has reset the state.

The throughput figure now counts each stream from its first beat to the
end of its drain, stalls left out. Every stream adds its preamble,
lead-in and drain to site periods of exactly 264 lane-cycles a site, so
the workload stream takes 285.30 lane-cycles a site at four lanes and
289.78 at five, against the required 264. The release is therefore not
signed off: sign-off gives SIGNOFF OPEN at every level, with the
throughput goal the only open item.

Contents
~~~~~~~~

- The normalizer's mantissa select and the simulation checks of the
  gather, input unit, lanes, link unit, sequencer and top.
- The case ``saturate`` and the reset and shift testbench
  ``tb/reset_shift_tb.sv``, run at three, four and five lanes by ``make
  check-repair-tests`` and in CI.
- The schedule model and ``make figures`` report both throughput figures,
  the whole stream and the site periods alone.
- The interface note states the first slot after ``rst_n``, FRAMING's
  setting edge, a read at the reset's first edge and what ``cfg_rst_n``
  keeps of a write whose response waits. The specification states the
  lead-in's first position and each stream's overhead.
- Layout fixes: the chain reorder keeps a buffer that also drives
  functional loads on its flop, ECO 1 takes either form of the round-up
  gate, and ECO 2 drives each long new wire from an inverter or spare
  buffer, stops on slew over its limit, and keeps every mask from V5 up.

Sign-off
~~~~~~~~

Run 38 signs off all four levels in both modes at SS and FF and renews
their recorded figures. Every check passes except the throughput goal.
A clean checkout of 8d0b742 rebuilt the four final DEFs byte for byte
and gave the same verdicts with the recorded figures equal.

=================================  ===============  ===============  ===============  ===============
figure                             four lanes       five lanes       ECO 1            ECO 2
=================================  ===============  ===============  ===============  ===============
sign-off                           OPEN, 27 passed  OPEN, 27 passed  OPEN, 28 passed  OPEN, 29 passed
throughput, workload stream        285.30           289.78           285.30           285.30
placed cells                       53,617           68,628           53,649           53,649
setup slack, worst (SS, func)      +30.6 ps, TNS 0  +25.7 ps, TNS 0  +28.1 ps, TNS 0  +27.2 ps, TNS 0
hold slack, worst (FF)             +8.0 ps          +8.2 ps          +7.9 ps          +7.9 ps
clock-port budget at FF, later     75.0 / 35.7 ps   79.9 / 39.5 ps   71.8 / 35.9 ps   72.7 / 36.0 ps
and earlier
power, workload at TT              71.24 mW         78.25 mW         71.24 mW         71.25 mW
=================================  ===============  ===============  ===============  ===============

ECO 1 adds 32 cells (23 gates, 4 scan flops, 5 hold cells) and moves,
removes or resizes none. ECO 2 takes 24 spare cells in nine groups and
changes M1 to M5 and V1 to V4 alone.

Every level is a new layout, so its views change. The outlines, the pins'
edges and layers and the macros' places stay, while the pins' positions
along their edges follow the new placement. A top takes each level's new
LEF and Liberty views, and the two ECO levels keep the pins of the new
four-lane layout.

Known limitations
~~~~~~~~~~~~~~~~~

- The throughput goal of 264 lane-cycles a site is missed at every level.
- The DRC of every window that holds ECO 2's wires is a 'tool:' row in
  ``signoff/pending``. The own window check passes, with 14 new markers of
  M4 and M5 spacing rules that the start already breaks in those windows
  and that sign-off does not judge.

Release 1.5
-----------

Release 1.5 adds the level ``dslash_tile_eco2``, the four-lane block with
ECO 1 and ECO 2. ECO 2 adds SLICES bit 8, PERIODIC, which turns off the
negation of the time links on a stream's boundary slices. It is made in
the metal masks alone on the ECO 1 level's final database with 22 of
release 1.4's spare cells. The levels ``dslash_tile``, ``dslash_tile_l5``
and ``dslash_tile_eco1`` are release 1.4's, and make rebuilds their final
DEFs byte for byte.

Contents
~~~~~~~~

- The specification's section "ECO 2: periodic time boundary" (register
  and use, the cone as spare cells, hold, clock leaves, scan, layout
  method, masks, frozen items and targets), review findings P1 to P5 with
  their covering checks, the interface note's PERIODIC rows and requests
  that meet, and the integration notes' "ECO 2".
- ``eco/eco2/``: the RTL, model and bench patches, applied after ECO 1's.
  The model takes PERIODIC per stream, and the case ``periodic`` holds
  three streams with PERIODIC 1, 0 and 1.
- ``flow/eco2.tcl`` and ``flow/eco2_route.tcl``: the metal-only stage and
  the routing session with every other net held, the splice and its check
  of every other net's wiring and of the masks, the router's rule check
  over the die and the clock budget before the final files.
- The floorplan check reads the ECO's list of taken spares and holds the
  rest to every spare rule and their ``dont_touch``. ``make
  check-eco2-spares-damaged`` shows it failing on two damaged copies.
- ``make eco2-report`` gives the new paths' slacks and the arrivals at the
  two extended clock leaves, start and final.
- ``make LEVEL=dslash_tile_eco2 eco2-drc-windows`` runs the kit's deck on
  every window that holds the ECO's wires, in the start and the ECO
  layout, and ``make check-eco2-drc-damaged`` shows it failing on a
  damaged copy.
- 26 hand-made faults in the ECO level's sign-off configuration.
- CI runs both ECO levels' checks beside the rest.

Sign-off
~~~~~~~~

Run 36 signs off ``dslash_tile_eco2`` with SIGNOFF PASS in both modes at
SS and FF and records its figures.

=================================  ===============  ===============
figure                             ECO 1            ECO 2
=================================  ===============  ===============
cells added, removed, moved,       30, 0, 0, 0      0, 0, 0, 0
resized
spare cells taken                  none             22 in 7 groups
nets rerouted                      95               52
masks changed                      every layer      M1 to M5, V1 to V4
placed cells                       53,159           53,159
setup slack, worst (SS, func)      +11.3 ps, TNS 0  +12.1 ps, TNS 0
hold slack, worst (FF)             +7.1 ps          +7.1 ps
clock-port budget at FF, later     68.2 / 35.4 ps   68.2 / 35.6 ps
and earlier (published 58 / 35)
power, workload at TT              71.48 mW         71.48 mW
=================================  ===============  ===============

Open
~~~~

- The DRC of every window that holds ECO 2's wires is a 'tool:' row in
  ``signoff/pending``, because sign-off's ASAP7 check draws its windows at
  random. The own window check passes, with 18 new markers of M4 spacing
  rules that the start already breaks in those windows and that sign-off
  does not judge.

Release 1.4
-----------

Release 1.4 is a base revision of both layouts. ``dslash_tile`` and
``dslash_tile_l5`` are laid out again from their unchanged netlists with
groups of spare cells for later metal-only fixes, and ECO 1 is made again
by its own scripts on the new four-lane database. The RTL, bench,
constraints, outlines, pins and macro places are release 1.3's.

Contents
~~~~~~~~

- The specification's section "Spare cells" (group, count and grid, the
  distance rule, the placing stage, cost, how an ECO takes a spare) and
  review findings S1 to S4 with their covering checks.
- ``flow/spares.tcl``: 58 groups at four lanes and 74 at five, placed and
  fixed after global placement. ``flow/setup_check.tcl``: the place
  stage's constraint check, which accepts unclocked pins only on tied
  spares. Stitching and leaf reordering skip the spares.
- The floorplan check counts the groups, measures the largest distance to
  a group, and checks the spares' ties, open outputs and places at the
  place stage and in the final layout. ``make check-spares-damaged``
  shows the constraint check and the distance rule failing on damaged
  copies.
- The paths between ``clk`` and ``cfg_clk`` are repaired to the published
  clock-port budget, and ``make clock-budget`` fails below it.
- The SRAMs' own clock buffers are removed (run 31), and the hold-repair
  call stands once, in ``flow/hold_repair.tcl``.
- ``flow/eco1.tcl`` finds every driver through buffers and hold cells.
- Pictures of the spare groups and of the ECO's cells (``make
  marked-images``).

Sign-off
~~~~~~~~

Runs 32 and 33 sign off all three levels with SIGNOFF PASS in both modes
at SS and FF, and renew their recorded figures.

=================================  ===============  ===============  ===============
figure                             four lanes       five lanes       ECO 1
=================================  ===============  ===============  ===============
spare groups (cells)               58 (754)         74 (962)         58 (754), none
                                                                     used or moved
largest distance to a group        19.3 um          18.0 um          19.3 um
placed cells                       53,129           68,079           53,159
cell area                          8,790.1 um2      11,403.7 um2     8,794.0 um2
setup slack, worst (SS, func)      +12.2 ps, TNS 0  +50.4 ps, TNS 0  +11.3 ps, TNS 0
hold slack, worst (FF)             +7.0 ps          +8.8 ps          +7.1 ps
clock-port budget at FF, later     77.9 / 35.4 ps   73.4 / 44.4 ps   68.2 / 35.4 ps
and earlier (published)            (58 / 35)        (56 / 39)        (58 / 35)
hold buffers (at SRAM inputs)      1,390 (99)       1,472 (512)      1,394 (100)
power, workload at TT              71.47 mW         78.10 mW         71.48 mW
=================================  ===============  ===============  ===============

ECO 1 adds 30 cells (22 gates, 4 scan flops, 4 hold cells) and moves,
removes or resizes none.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM clock pins sit on the nearest leaf and arrive up to 37 ps after
  the registers' mean at FF, and the clock-tree stage pads their write
  data: 99 and 512 hold buffers at SRAM inputs, against 57 and 36 in
  release 1.2.
- The four-lane setup slack is +12.2 ps, on the path from ``rst_n`` to a
  clock gate behind a hold cell on the reset port's buffer.
- The five-lane grid is 7 x 10, so that level carries 74 groups rather
  than the plan's 64.
- No metal-only ECO has taken a spare yet.
- DRC draws judged part of each level's windows (run 34).

Release 1.3
-----------

Release 1.3 adds ``dslash_tile_eco1``, the four-lane block with ECO 1:
STATUS bit 2, SATURATED, set by a result with a clamped mantissa and
cleared by writing 1 there. It is a functional ECO on release 1.2's routed
four-lane database. ``dslash_tile`` and ``dslash_tile_l5`` are release
1.2's, rebuilt unchanged from the same sources.

Contents
~~~~~~~~

- The specification's section "ECO 1: saturation flag" (event, cone,
  layout method, frozen list, targets), the interface note's bit 2 with its
  setting edge and six new rows of requests that meet, and review findings
  E1 to E3.
- ``eco/``: the RTL patch (four flops and the cone from the rounding
  stage's registers), the model patch (a flag for each result, the flags of
  every case and a saturation case) and the bench patch (bit 2 checked on
  every STATUS read, a directed test for each new row). make applies them
  to copies and stops on any that does not apply exactly.
- ``flow/eco1.tcl`` and ``flow/eco1_repair.tcl``: the ECO on the routed
  database, found by query, with new flops on their neighbours' clock leaves
  and scan chains, and hold mended on every end below the flow's margin.
- ``signoff/dslash_tile_eco1.toml`` with the four-lane limits and a
  ``[frozen]`` table, ``make compare-views`` for the views against release
  1.2's, and the ECO level in ``make signoff-levels`` and CI.

Sign-off
~~~~~~~~

Run 28 signs off ``dslash_tile_eco1`` with SIGNOFF PASS in both modes at SS
and FF and records its figures. Release 1.3 is commit 068fa31. Run 30
rebuilt all three levels from a clean checkout of it, each with SIGNOFF
PASS, its record equal and the own checks passed, and the ECO level's
release run passed with 30 checks.

=================================  ========================  ========================
figure (run 28)                    release 1.2, four lanes   ECO 1
=================================  ========================  ========================
placed cells                       52,308                    52,339 (31 added)
start cells moved, removed         --                        none
or resized
cell area                          8,679.5 um2               8,683.4 um2
setup slack, worst (SS, func)      +48.5 ps, TNS 0           +48.5 ps, TNS 0
hold slack, worst (FF)             +5.7 ps                   +5.7 ps
clock-port skew the top may leave  58 ps later, 35 ps        59.0 ps later, 36.0 ps
(``cfg_clk`` against ``clk``)      earlier                   earlier
power, workload at TT              71.46 mW                  71.47 mW
scan chains                        1,329 and 1,330 flops     1,329 to 1,332 flops
final netlist against the RTL      equivalent                equivalent (patched RTL)
=================================  ========================  ========================

Known limitations
~~~~~~~~~~~~~~~~~

- The change touches 52 existing nets, against the plan's 30: the OR of
  the 24 overflow marks loads each of them.
- Chains 2 and 7 change their inversion, and a top's scan patterns for
  release 1.2 do not fit the ECO level.
- Release 1.2's limitations hold for the ECO level (DRC by draws, SRAM
  views typical only, random compare points, Liberty checked on ideal
  clocks).

Release 1.2
-----------

Release 1.2 lays both levels out again with far fewer hold buffers, and
keeps every sign-off target of release 1.1. The synthesized netlists are
release 1.1's (the four-lane one release 1.0's), so the function, the
ports, the outlines, the constraints and the budgets are unchanged.

Contents
~~~~~~~~

- The layout flow puts each scan chain in clock-leaf order once the clock
  tree stands, keeping the eight chains, their ports, lengths and the
  cfg_clk flops behind the lockup latch (``flow/restitch.tcl``).
- Hold repair uses the kit's hold cells and pads no end that meets its
  margin; the ECO round mends hold up to 10 ps, and the paths between the
  two clocks are repaired with 25 ps more hold uncertainty, so the top
  keeps at least 25 ps of skew between the clock ports
  (``flow/port_skew.tcl``).
- Each SRAM macro has a clock buffer of its own beside its clock pin, and
  the post-route port-register skew stage is gone.
- ``make hold-report`` sorts the hold buffers by origin, with fast-corner
  figures of a sample of their paths, and fails when those on scan hops
  pass the level's aim.
- Lane 4 has a simulation assertion that its bank read stays within its
  24 accumulators whenever the value is used (design review D17), and
  ``make check-bank-target-damaged`` shows it failing on a damaged copy.

Sign-off
~~~~~~~~

Run 24 signs off both levels with SIGNOFF PASS in both modes at SS and FF
and records their figures. Release 1.2 is commit 5c190c0. Run 25 rebuilt
both levels from a clean checkout of it, each with SIGNOFF PASS, its
record equal and the own checks passed, and the release run passed at
both levels.

=================================  ========================  ========================
figure (run 24)                    ``dslash_tile``           ``dslash_tile_l5``
=================================  ========================  ========================
hold buffers                       1,269 (8,160 in 1.1)      1,393 (13,086 in 1.1)
on scan hops                       433 (5,580)               699 (9,481)
placed cells                       52,308 (59,438)           66,926 (78,643)
cell area                          8,679.5 um2 (9,293.2)     11,239.2 um2 (12,230.2)
setup slack, worst (SS, func)      +48.5 ps, TNS 0           +47.9 ps, TNS 0
hold slack, worst (FF)             +5.7 ps                   +5.6 ps
port skew (sign-off)               23.0 ps                   26.1 ps
clock-port skew the top may leave  58 ps later, 35 ps        56 ps later, 39 ps
(``cfg_clk`` against ``clk``)      earlier                   earlier
static IR drop, worst rail         0.54% (VDD)               2.05% (VSS)
power, workload at TT              71.46 mW (72.00)          78.05 mW (79.02)
placed netlist against the RTL     equivalent                equivalent
=================================  ========================  ========================

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM timing views are typical only, and the SRAM power is assumed
  (6 mW a bank, 4 mW a staging macro), so SRAM paths, power and IR drop are
  estimates. The kit has no LVS deck and no antenna rules.
- Sign-off's DRC judges about a fifth of the die's windows in each
  run: 85 of 425 at four lanes and 98 of 486 at five on these layouts
  (run 24), with no violation. The other windows were not judged by the
  kit's deck.
- The five-lane proof lets an x of the RTL take any value. The bench's
  assertion shows that no bench run reads past lane 4's bank, which is not
  a proof for every input. At five lanes the checker gives no
  counterexample for a damaged netlist, only no proof.
- Mutants survive that no specified input tells apart, two at four lanes
  and three at five (runs 09 and 11).
- Some compare points of sign-off's RTL comparison rest on random cycles.
- The Liberty views are checked on ideal clocks, so a top must balance its
  tree to the block's insertion delays.
- Hold slack at FF is smaller than in release 1.1 (+5.7 and +5.6 ps
  against 9.3 and 6.4 ps), because repair no longer pads ends beyond its
  margin; the 8 ps hold uncertainty and the derates are unchanged.
  Sign-off's extraction reads long wires 5 to 10% faster than the flow's,
  which mends hold to 10 ps for that reason (runs 21 and 23).
- Where no clock-tree net runs near a macro's clock pin, the macro's
  clock buffer takes its clock over a long wire on a tree net (up to 91 ps
  in one stage at FF at four lanes, run 23).
- Three lanes have RTL and a bench but no level.

Release 1.1
-----------

Release 1.1 adds the five-lane derivative ``dslash_tile_l5`` beside the
four-lane block, each signed off on its own outline, and timing models of
the shift mode for both. The four-lane block is release 1.0's. Its netlist
from this tree equals release 1.0's byte for byte, and so do its layout
and every figure. The derivative takes 25% more sites a second at the same
clock, on an outline 12% larger, so chip integration needs slots of its
own for it.

Contents
~~~~~~~~

- One RTL source with the lane count as a parameter (3 to 5), frozen for
  the derivative at commit 74db892, and ``make compare-release`` for the
  four-lane netlist against release 1.0's.
- The specification with its "Five-lane derivative" section, the design
  review with findings D1 to D16, the bit-exact model with its schedule
  check at three, four and five lanes, and the bench at each count.
- The flow by level (``make LEVEL=...``), with the derivative's floorplan,
  lane 4's region beside the normalizer and the floorplan check.
- Hand-off views of both levels from ``make views``: GDS, LEF, SS and FF
  Liberty of the functional and of the shift mode, routed netlist, SPEF
  and the SDC of each mode, each read back by the tool that will use it.
- The equivalence proof of the placed netlist at both levels, run by
  ``make signoff``.
- Integration notes for both levels.

Sign-off
~~~~~~~~

Run 13 signs off the four-lane layout of release 1.0 again, and run 14 the
derivative's layout from its frozen RTL, both with SIGNOFF PASS in both
modes at SS and FF and every recorded figure equal. Release 1.1 is commit
e01e40f. Run 17 rebuilt both levels from a clean checkout
of it, each with SIGNOFF PASS, its record equal and the own checks passed,
and the derivative's release run passed with the outline goal met.

=================================  ======================  ======================
figure                             ``dslash_tile``         ``dslash_tile_l5``
                                   (run 13)                (run 14)
=================================  ======================  ======================
outline                            164.592 x 247.320 um    174.096 x 261.360 um
                                   (40,707 um2)            (45,502 um2)
setup slack, worst (SS, func)      +37.8 ps, TNS 0         +43.5 ps, TNS 0
hold slack, worst (FF)             +9.3 ps                 +6.4 ps
port skew (sign-off)               16.7 ps                 19.4 ps
throughput (lane-cycles a site)    264                     263.91 to 264.00
latency                            67 cycles, 1 over the   61 cycles, 9 over the
                                   product cycles          product cycles
static IR drop, worst rail         0.53% (VDD)             1.35% (VSS)
power, workload at TT              72.00 mW                79.02 mW
cells                              47,328 synthesized,     60,067 synthesized,
                                   59,438 placed           78,643 placed
placed netlist against the RTL     equivalent (run 15)     equivalent (run 15)
=================================  ======================  ======================

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM timing views are typical only, and the SRAM power is assumed
  (6 mW a bank, 4 mW a staging macro), so SRAM paths, power and IR drop are
  estimates. The kit has no LVS deck and no antenna rules.
- Sign-off's DRC judges a fifth of the die's windows in each run, and
  windows over the SRAM macros and in fill-only rows are the least likely
  to be drawn. Twelve draws judged 311 of the derivative's 486 windows with
  no violation (run 16), and the other 175 were not judged by the kit's
  deck. The four-lane coverage is that of release 1.0.
- The five-lane proof lets an x of the RTL take any value, because lane
  4's bank read can pass the end of its 24 entries in the RTL. At five
  lanes the checker gives no counterexample for a damaged netlist, only no
  proof.
- Mutants survive that no specified input tells apart, two at four lanes
  and three at five (runs 09 and 11).
- Some compare points of sign-off's RTL comparison rest on random cycles
  (28 at four lanes, up to 326 at five).
- The Liberty views are checked on ideal clocks, so a top must balance its
  tree to the block's insertion delays.
- Three lanes have RTL and a bench but no level.

Release 1.0
-----------

Version 1.0 of ``dslash_tile`` is the signed-off block on the outline fixed
at RTL freeze, with the views and notes for chip integration. The tile
applies the Wilson-clover Dirac operator to the even sites of a 4x4x4 block
at 1.0 GHz in ASAP7, with four multiply-accumulate lanes and six SRAM
macros.

Contents
~~~~~~~~

- RTL frozen at commit d00c520, with one later change in the normalizer
  (exponent limits, commit f4cb64b).
- The specification ("YENISEI-DSLASH tile specification"), the interface,
  the design review with the case that covers each finding, and the
  integration notes.
- The bit-exact model with its schedule check at three, four and five
  lanes, the self-checking testbench of 12 runs, the normalizer bench and
  the 256-slice stream.
- Constraints for the functional and the shift mode, and the flow from
  synthesis to GDS, with the skew stage and the ECO round on the routed
  database.
- Hand-off views from ``make views``: GDS, LEF, SS and FF Liberty, routed
  netlist, SPEF and the SDC of each mode, each read back by the tool that
  will use it.

Sign-off
~~~~~~~~

Run 09 gives SIGNOFF PASS in both modes at SS and FF, with the outline goal
met, and the project's own checks pass on the same layout. The release run
and the rebuild from a clean checkout are recorded in run 10.

================================  =====================================
figure                            run 09
================================  =====================================
outline                           164.592 x 247.320 um (40,707 um2)
setup slack, worst (SS, func)     +37.8 ps, TNS 0
hold slack, worst (FF)            +9.3 ps
port registers from the mean      +16.4 ps (SS), -12.1 ps (FF)
throughput                        264 lane-cycles a site
latency                           67 cycles, 1 over the product cycles
static IR drop, worst rail        0.53% (VDD)
power, workload at TT             72.00 mW
cells                             47,328 synthesized, 59,438 placed
================================  =====================================

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM timing views are typical only, so paths through the SRAMs and
  the timing views' arcs that touch them are estimates. The SRAM power is
  assumed (6 mW a bank, 4 mW a staging macro), so the power and IR-drop
  figures are estimates too.
- The kit has no LVS deck, so LVS traces metal and vias to the cells' pins
  and extracts no device, and it has no antenna rules.
- Sign-off's DRC judges a fifth of the die's 425 windows in each run. 23
  draws judged 287 of them with no violation. The other 138, 89 of them
  over the SRAM macros and 34 of fill alone, were not judged by the kit's
  deck (run 09).
- The three- and five-lane figures rest on the model's schedule check and
  the lane's cell count. Only four lanes were synthesized.
- Two mutants survive that no input tells apart, the specification's error
  cases included (``dslash_input`` own-slot enable, ``dslash_link``
  first-word enable). Run 09 gives the argument for each.
- 19 of 33,362 compare points of sign-off's RTL comparison rest on 20,000
  random cycles rather than a proof.
- The Liberty views are checked on ideal clocks, so a top must balance its
  tree to the block's insertion delays. There is no timing model of the
  shift mode.
