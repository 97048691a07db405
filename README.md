# YENISEI-DSLASH tile

`dslash_tile` applies the Wilson-clover Dirac operator to the even sites of a
4x4x4 block of a lattice QCD accelerator, one time slice after another. It
takes spinors, compressed links and clover blocks on a 128-bit AXI4-Stream,
rebuilds each link's third row, runs 264 complex products a site on its
multiply-accumulate lanes, and sends each result as seven 64-bit beats. It is
one flat block in ASAP7 at 1.0 GHz with six SRAM macros. The lane count is a
parameter of the RTL, 3 to 5. Four levels are hardened from one set of
sources and scripts:

| level | what it is |
|---|---|
| `dslash_tile` | four lanes |
| `dslash_tile_l5` | five lanes, 25% more sites a second in the site periods at the same clock, with the same ports, macros, clocks, modes and budgets |
| `dslash_tile_eco1` | four lanes with ECO 1 (STATUS.SATURATED), a functional ECO on the four-lane final database |
| `dslash_tile_eco2` | the ECO 1 level with ECO 2 (SLICES.PERIODIC), made in the metal masks alone with the spare cells |

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst), the release
notes in [doc/release.rst](doc/release.rst) and the runs in
[runs/](runs/README.rst). The tools that each step needs are in
[tools/README.rst](tools/README.rst).

![Routed layout](doc/images/routed.png)

The picture is the routed four-lane block (`make doc-image`, run 38): the
four spinor banks and their spine on the west side, the two staging macros
east of them, the lanes and the normalizer in the east half, input pins
west, output pins east. The five-lane block is
[doc/images/dslash_tile_l5_routed.png](doc/images/dslash_tile_l5_routed.png),
and `make marked-images` draws the spare groups
([doc/images/spares.png](doc/images/spares.png)), ECO 1's cells
([doc/images/dslash_tile_eco1_cells.png](doc/images/dslash_tile_eco1_cells.png))
and ECO 2's taken spares and nets
([doc/images/dslash_tile_eco2_cells.png](doc/images/dslash_tile_eco2_cells.png)).

## State

The design is **not signed off**. Sign-off gives SIGNOFF OPEN at all four
levels: every check passes except the throughput goal, which is missed and
stands in `signoff/pending`. The throughput counts each stream from its
first beat to the end of its drain, and every stream adds its preamble,
lead-in and drain (852 cycles at four lanes) to site periods that take
exactly 264 lane-cycles a site. A site's 264 products leave no shorter
period, and a stream's beats are taken only after the previous stream's
drain, so no stream reaches 264 (specification, "Latency and throughput").

Release 1.6 (run 38) lays out all four levels again with the normalizer
repair: a negative value that overflows at the exponent ceiling now
saturates to -32767, where it gave +32767 when its truncated value wrapped.
The figures below are run 38's, from commit 74ec83e. A clean checkout of
8d0b742 rebuilt all four final DEFs byte for byte (sha256 59c9afa91795,
f9e7af37f9c6, acb9ea0e201b and 53a6141bb526) and gave the same verdicts
with the recorded figures equal.

| target | limit | `dslash_tile` | `dslash_tile_l5` | `dslash_tile_eco1` | `dslash_tile_eco2` | state |
|---|---|---|---|---|---|---|
| sign-off, both modes, SS and FF | SIGNOFF PASS | OPEN, 27 passed | OPEN, 27 passed | OPEN, 28 passed | OPEN, 29 passed, faults 26 of 26 | open: throughput |
| throughput over the workload stream, stalls left out | at most 264 lane-cycles a site | 285.30 | 289.78 | 285.30 | 285.30 | missed |
| throughput in the site periods alone | -- | 264.00 | 263.91 to 264.00 | 264.00 | 264.00 | -- |
| bit-exact against the model, random holds and starvation | every beat | 12 bench runs on the RTL and both netlists | 12 | 12 | 12 | met |
| latency over product cycles | at most 14 | 1 (67 cycles) | 9 (61 cycles) | 1 | 1 | met |
| setup, 5% OCV, 30 ps uncertainty | at least 0 | +30.6 ps (SS) | +25.7 ps (SS) | +28.1 ps (SS) | +27.2 ps (SS) | met |
| hold, 8 ps uncertainty | at least 0 | +8.0 ps (FF) | +8.2 ps (FF) | +7.9 ps (FF) | +7.9 ps (FF) | met |
| final netlist against the RTL | proof | sign-off's equiv; own proof of the placed netlist EQUIVALENT | same | sign-off's equiv; own proof EQUIVALENT | sign-off's equiv; own proof EQUIVALENT | met |
| outline, fixed at RTL freeze | die area | 40,707 um2 | 45,502 um2 | 40,707 um2 | 40,707 um2 | met |
| DRC, kit's deck | no violation | none in 193 of 425 windows (five draws) | none in 241 of 486 windows (five draws) | none in sign-off's draw of 85 | none in sign-off's draw of 85 | met where judged |
| static IR drop (6 and 4 mW a macro assumed) | 3% a rail | 0.51% | 0.95% | 0.51% | 0.51% | met |
| clock slew at registers (TT) | at most 60 ps | 30.6 ps | 50.4 ps | 30.6 ps | 30.6 ps | met |
| port registers within 30 ps of the mean | sign-off's port skew | 23.8 ps | 24.0 ps | 23.8 ps | 23.7 ps | met |
| clock-port budget at FF, later / earlier | 58 / 35 ps (56 / 39 at five lanes) | 75.0 / 35.7 ps | 79.9 / 39.5 ps | 71.8 / 35.9 ps | 72.7 / 36.0 ps | met |
| SLVT share | at most 28% | 2.3% | 5.4% | 2.3% | 2.3% | met |
| scan shift through all eight chains | every chain | 8 of 8, up to 1,330 flops | 8 of 8, up to 1,703 | 8 of 8, up to 1,333 | 8 of 8, up to 1,335 | met |
| placed cells (spares) | about 52,000 (67,000 at five lanes) | 53,617 (754) | 68,628 (962) | 53,649 (754) | 53,649 (754) | 3.1% and 2.4% over the plan |
| power, workload at TT | none | 71.24 mW | 78.25 mW | 71.24 mW | 71.25 mW | -- |

The power and IR figures rest on the kit's typical-only SRAM views and
the assumed macro power, and are estimates.

The ECO levels keep their own targets (specification, "ECO 1: saturation
flag" and "ECO 2: periodic time boundary"):

| ECO target | bound | measured (run 38) | state |
|---|---|---|---|
| ECO 1: frozen ports, pins, pin order, outline, placement, clock tree | kept | `[frozen]` 7 of 7; the 4 new flops are the only new clock sinks | met |
| ECO 1: cells added | 30 to 200 | 32 (23 gates, 4 scan flops, 5 hold cells) | met |
| ECO 1: start cells moved, removed or resized | none | none | met |
| ECO 1: existing nets touched | about 30 | 52 (24 of them the overflow marks), and 27 new nets | over |
| ECO 2: frozen items | kept | `[frozen]` 16 of 16: ports, pins, pin order, outline, base layers, clock tree but the two new sinks, V5 to V9 and M6 to M9 | met |
| ECO 2: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | met |
| ECO 2: spares taken | listed | 24 cells in 9 groups (`build/dslash_tile_eco2/eco2/taken_spares.txt`): 2 SDFH, 9 NOR2, 3 NAND2, 3 INV, 2 AOI21, 1 OAI21, 4 BUF; farthest load 74.2 um | met |
| ECO 2: nets routed | listed | 54 routed anew, 2 clock leaves extended; every other net's wiring equal to the start | met |
| ECO 2: masks changed | none of M6 to M9 or V5 to V9 | M1 to M5 and V1 to V4 | met |
| ECO 2: faults | every fault caught | 26 of 26 in sign-off | met |
| ECO 2: DRC of every window with the ECO's wires | every window judged | sign-off's draw: no violation in 85 windows. Own check of all 41 windows against the start: 14 new markers, 12 of M4.S.5 and 2 of M5.S.5, rules that the start breaks 552 times in them and that sign-off does not judge | pending, tool: |

## Open

- Throughput: the workload stream takes 285.30 lane-cycles a site at four
  lanes and 289.78 at five, against the required 264 (`signoff/pending`).
  The site periods take 264.00, and the 852 cycles of each stream's
  preamble, lead-in and drain (825 or 826 at five lanes) come on top. Over
  a stream of T slices the figure is 264 + 106.5 / T at four lanes, so
  only long streams come near 264 (264.42 at 256 slices). Reaching 264
  would need the next stream's beats to be taken during the drain and the
  preamble to overlap the site periods, which changes the stream interface.
- The five-lane equivalence proof lets an x of the RTL take any value. The
  bench's assertion shows that no bench run reads past lane 4's bank, which
  is a simulation over the bench's inputs, not a proof for every input.
  For a damaged five-lane netlist the checker gives no counterexample, only
  no proof (run 15).
- The own equivalence proof at the two base levels covers the placed
  netlist. The clock-tree, routing and repair stages after it are proved
  by sign-off's equiv alone, which found the chain-reorder fault of run 38
  at five lanes.
- The DRC of every window that holds ECO 2's wires stays in
  `signoff/pending` with a reason that starts with 'tool:'. Sign-off's
  DRC draws its windows at random and takes no list, and it was tried
  again in run 38: its draw passed, with a note that nothing fails under
  the row. `make LEVEL=dslash_tile_eco2 eco2-drc-windows` stands in. It
  runs the kit's deck on the 41 windows in the start and the ECO layout
  and fails on a new marker of any rule that the start does not break
  there (`make check-eco2-drc-damaged` shows it failing). Its 14 new
  markers, 12 of M4.S.5 and 2 of M5.S.5, were not removed.
- Sign-off's DRC runs the deck on 85 of the 425 four-lane windows and 98 of
  the 486 five-lane ones, drawn at random in each run. With four more
  draws a level, 193 and 241 windows of run 38's layouts were judged, 44
  of the 68 and 61 of the 96 with spare groups, and none had a violation.
  The ECO levels rest on sign-off's one draw each. The other windows, most
  of them over the macros or in rows of fill only, are not judged.
- Mutants that change no output under any input the specification allows
  survive: the own-slot enable of the input unit at both levels, the link
  unit's first-word enable at four lanes, and at five lanes an extra bank
  read of the next site and extra link-register loads in the drain. The
  mutant bars pass with them.
- Paths through the SRAMs, their power and the IR drop rest on the kit's
  typical-only SRAM views and the assumed macro power, and are estimates.
  The kit has no LVS deck: LVS traces metal and vias to the cells' pins. It
  has no antenna rules.
- Some compare points of sign-off's RTL check rest on random cycles (26 at
  four lanes, 60 at five, 19 at the ECO 1 level, lane products among them).
- The Liberty views are checked on ideal clocks, so a top must balance its
  tree to the block's insertion delays. The shift models' read-back takes
  the chain list from the build, which is not a hand-off view.
- Three lanes have no level, so no layout, timing or equivalence proof.
- The SRAMs have no clock buffers of their own, and the clock-tree stage's
  hold repair pads their write data: 257 hold buffers stand at SRAM inputs
  at four lanes and 182 at five. A buffer on every early tree net and a
  branch of its own from the port were tried in run 31, and neither
  reached the 45 ps aim.
- The five-lane spare grid is 7 x 10 (74 groups, 962 cells), not the
  plan's 6 x 10, because six columns on that core stand 29.0 um apart.
- The simulation checks stay off after shift mode until an edge samples
  `rst_n` low, so a sequence that applies only `cfg_rst_n` after shift mode
  is not checked. The interface note requires both resets there.
- The stream copy's `rst_n` reset in ECO 2 changes no output, since every
  stream loads the copy at its first beat before the flags are read, and
  no fault removes it.
- ECO 2's bench keeps sign-off's twelve runs by leaving the random
  workload of seed 5 to `make eco2-bench`, which runs it with three more.
  The periodic run ends two edges apart in the two simulators, which
  points to an ordering between the bench's processes in its random phase.
- Sign-off's extraction reads long wires 5 to 10% faster than the flow's,
  so the flow mends hold to 10 ps to keep a few ps at sign-off (runs 21
  and 23).
- ECO 1 touches more existing nets than the plan's 30, because the OR of
  the 24 overflow marks loads each of them. No mutant of sign-off's draws
  fell in the new logic; the 13 mutants made there by hand were all caught,
  in scratch copies that are not kept (run 27).
- The ECO stages time the edited layout on the extraction of its DEF, as
  the final files do. An extraction made in the same session from the
  database read some clock arrivals 6 ps apart from it (run 26), and which
  of the two is nearer sign-off's was not traced.
- The functional hold buffers (1,275 at four lanes, 849 at five, the SRAM
  inputs' included) sit mostly behind skew between clock-gate branches that
  the tree builder balances coarsely and in front of the SRAMs; a per-gate
  balance of the tree is not tried.
- Releases 1.0 to 1.5 give +32767 for a negative value that wraps at the
  exponent ceiling, and their documents give the throughput of the site
  periods alone. They are not rebuilt.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's check (`python3 -m model.check`), and for each level
sign-off's lock, design, bench, coverage and mutant checks. For each ECO
level it applies the patches, runs the patched model's check and
sign-off's lock, design and bench checks, and for ECO 2 also the bench on
ECO 1's RTL and the four-state check, beside the rest of CI. At four lanes
it adds the normalizer bench against fresh model vectors (`make unit`), a
stream of 256 slices (`make long`), the four-state check of the control
outputs after reset, synthesis and the flow through placement with its
floorplan check (the spare groups included), `make check-spares-damaged`,
the equivalence proof of the placed netlist and the early sign-off of the
placed DEF. At five lanes it adds the runs beyond sign-off's, both
throughput figures against the model, the normalizer bench, the 256-slice
stream, the four-state check, and the flow through placement with its
floorplan check and the equivalence proof of the placed netlist. `make
check-repair-tests` runs the case `saturate` and the reset and shift bench
(`tb/reset_shift_tb.sv`: a one-edge `rst_n` pulse while the tile waits,
with and without a hold, and shift mode in the middle of a stream before
both resets) at three, four and five lanes, and `make
check-repair-tests-premend PREMEND_RTL=DIR` shows each of them failing on
an RTL folder from before the normalizer repair. `make
check-port-assertions` and `make check-bank-target-damaged` show the
macro-port and lane 4 bank assertions stopping damaged copies of the RTL.
CI runs all of these but the one on the older RTL folder, which needs a
checkout from before the repair. The five-lane early sign-off of the placed DEF stays
outside CI for time: `make early-levels` runs it at both levels. CI took
672 s on a fresh clone of ffe6992 with an empty `HOME` on an idle machine,
and 942 s on 8d0b742 beside a clean-checkout sign-off of all four levels
(run 38).

Three lanes stay outside CI: `make bench3` runs their sign-off runs, the
runs beyond them, the figures and the normalizer bench, and `make LANES=3
long xcheck` the 256-slice stream and the four-state check. `make
synth-lanes` synthesizes at three, four and five lanes.

`make` builds the four-lane level through routing, the GDS and the
hand-off views (`build/dslash_tile/views/`: GDS, LEF, SS and FF Liberty of
each mode, netlist, SPEF and the SDC of each mode), each read back before
it counts as built. `make LEVEL=dslash_tile_l5` does the same for the
five-lane level into `build/dslash_tile_l5/`. `make signoff` (with `LEVEL`
as above) runs `signoff run signoff/LEVEL.toml` and then the project's own
checks: the scan shift through all eight chains, the four-state check
after reset, the clock report (port-register skew and insertion delay),
the cell report, the hold report (`make hold-report`: hold buffers by
origin, failing when those on scan hops pass the level's aim), the clock
budget (failing below the published figures), the floorplan check of the
placed and the final DEF with the spares, and the equivalence proof of the
placed netlist. `SIGNOFF_FLAGS` passes `--record` or `--release` to the
sign-off command. `make check-views-damaged` shows each read-back of the
views failing on a damaged copy, `make check-equivalence-damaged` shows
the proof failing on a placed netlist with two registers swapped, and
`make clock-budget` gives the skew the top may leave between the two clock
ports.

`make LEVEL=dslash_tile_eco1` builds the ECO 1 level: it brings the
four-lane level up to date, applies the patches in `eco/` to copies,
synthesizes the patched RTL, runs the two ECO stages on the four-lane
final database and writes the final files and views into
`build/dslash_tile_eco1/`. `make LEVEL=dslash_tile_eco1 signoff` signs it
off and runs its own checks, with the four-state check and the
equivalence proof on the patched copies, and `make compare-views`
compares the ECO levels' LEF and Liberty with their starts'. `make
eco1-bench-unpatched` shows the ECO bench failing on the RTL without ECO
1. `make LEVEL=dslash_tile_eco2` builds the ECO 2 level from the ECO 1
level's final database in the metal masks alone, and `make
LEVEL=dslash_tile_eco2 signoff` signs it off and runs its own checks, the
DRC of every window with the ECO's wires among them. `make
eco2-bench-unpatched` shows its bench failing on ECO 1's RTL, `make
LEVEL=dslash_tile_eco2 check-eco2-spares-damaged` and
`check-eco2-drc-damaged` show the floorplan check and the window DRC
failing on damaged copies, and `make LEVEL=dslash_tile_eco2 eco2-report`
gives the new paths' slacks and the two clock leaves' arrivals before and
after. `make signoff-levels` signs off all four levels in turn, and `make
sim` runs the bench in the simulator.

The project needs the sign-off command `signoff`, Python 3, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions
and steps. `build/` holds every result and is rebuilt by `make`.
