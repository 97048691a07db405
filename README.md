# YENISEI-DSLASH tile

`dslash_tile` applies the Wilson-clover Dirac operator to the even sites of a
4x4x4 block of a lattice QCD accelerator, one time slice after another. It
takes spinors, compressed links and clover blocks on a 128-bit AXI4-Stream,
rebuilds each link's third row, runs 264 complex products a site on its
multiply-accumulate lanes, and sends each result as seven 64-bit beats. It is
one flat block in ASAP7 at 1.0 GHz with six SRAM macros. The lane count is a
parameter of the RTL, 3 to 5. Two levels are hardened from one set of
sources and scripts:

- `dslash_tile`, four lanes, signed off in release 1.0 and unchanged since;
- `dslash_tile_l5`, the five-lane derivative, for 25% more sites a second at
  the same clock, with the same ports, macros, clocks, modes and budgets,
  signed off in release 1.1.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/images/routed.png)

The picture is the routed four-lane block (`make doc-image`): the four spinor
banks and their spine on the west side, the two staging macros east of them,
the lanes and the normalizer in the east half, input pins west, output pins
east. The derivative's pictures are
[doc/images/dslash_tile_l5_routed.png](doc/images/dslash_tile_l5_routed.png)
and its placed view (`make LEVEL=dslash_tile_l5 doc-image`).

## Release 1.1

Release 1.1 is commit e01e40f, tagged `v1.1`. A clean checkout of it rebuilt
both levels with SIGNOFF PASS, every recorded figure equal and the own checks
passed, and the derivative's release run passed (run 17). It adds the
five-lane derivative on its frozen outline, with its views and integration
notes, and timing models of the shift mode at both levels. The four-lane block is release 1.0's: the
lane-count parameter leaves its netlist equal byte for byte to release 1.0's
(`make compare-release`, run 11), and its layout and every figure are
unchanged. The release note is [doc/release.rst](doc/release.rst), and every
run is listed in [runs/](runs/README.rst) with its figures in
[runs/signoff.csv](runs/signoff.csv).

### Four lanes, `dslash_tile`

Figures are from run 09, the layout of commit 637a3b4, which runs 13 and 17
rebuilt equal byte for byte (commits 079e23d and e01e40f) and signed off
again with every recorded figure equal.

| target | limit | measured | state |
|---|---|---|---|
| sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record 16 of 16 equal (run 13); clean checkout of e01e40f, record equal (run 17) | met |
| bit-exact against the model | every beat | 12 bench runs, RTL and both netlists; 256-slice stream and 20,000 normalizer vectors on the RTL | met |
| placed netlist equal to the RTL | proof | proven equivalent, proof certificate checked (run 15) | met |
| throughput | at most 264 lane-cycles a site | 264 (`test=workload`) | met |
| latency over product cycles | at most 14 | 1 (67 cycles, every site) | met |
| setup, both modes and corners, 5% OCV, 30 ps uncertainty | slack at least 0 | +37.8 ps (func, SS), TNS 0 | met |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +9.3 ps (FF) | met |
| outline, fixed at RTL freeze | die at most 40,707 um2 | 164.592 x 247.320 um, 40,707 um2 | met |
| port registers within 30 ps of the mean | SS and FF | own: +16.4 ps (SS), -12.1 ps (FF); sign-off: 16.7 ps | met |
| static IR drop (6 and 4 mW a macro assumed) | 3% a rail | 0.53% (3.7 mV, VDD), 0.49% VSS | met |
| clock slew at registers (TT) | at most 60 ps | 37.4 ps | met |
| SLVT share | at most 28% | 2.4% | met |
| routing layers | signals M1 to M7 | M1 to M7 | met |
| utilization at the start | about 54% | 54.2% of cells and macros, 55.4% placed | met |
| cells | about 50,000 placed | 47,328 synthesized, 50,258 placed, 59,438 in the routed block | 18.9% over; planned size corrected |
| power, workload at TT | none | 72.00 mW (estimate, SRAMs assumed) | -- |

The routed block holds 59,438 placed cells, 18.9% over the 50,000 of the
statement of work. The plan counted synthesis and placement (50,258 cells
once placed), but hold repair at the fast corner adds 8,160 buffers, 5,580 of
them on scan-chain hops that have no logic to hold them. The specification
now plans about 60,000 placed cells for the routed block, with the breakdown
("Size" under "Floorplan"). The cell row is therefore not called met.

### Five lanes, `dslash_tile_l5`

`dslash_tile_l5` is `dslash_tile` built with `DSLASH_LANES=5`. Five sites take
264 unstalled cycles in periods of 52, 53, 53, 53 and 53, and a fifth lane
takes most clover products across two sites, with two accumulator banks and
its own copies of the site exponents. Its RTL and outline are frozen at
commit 74db892. Figures are from run 14, the layout rebuilt from the frozen
RTL at commit 96af1d6 (equal byte for byte to run 12's first pass and to run
17's clean rebuild of e01e40f), unless the row names another run.

| target | limit | measured | state |
|---|---|---|---|
| sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record 16 of 16 equal (run 14); clean checkout and release run of e01e40f, record equal (run 17) | met |
| outline, fixed at RTL freeze | die at most 45,502 um2 | 174.096 x 261.360 um, 45,501.7 um2, goal met (run 17) | met |
| DRC, kit's deck | no violation | none in 12 draws judging 311 of 486 windows (run 16) | met where judged |
| bit-exact against the model | every beat | 12 bench runs, RTL and both netlists; 9 more runs, 256-slice stream and normalizer vectors on the RTL | met |
| placed netlist equal to the RTL | proof | proven equivalent, proof certificate checked, with an x of the RTL free to take any value (run 15) | met |
| throughput | at most 264 lane-cycles a site | 263.9062 to 264.0000 (one to five slices, unrounded) | met |
| latency over product cycles | at most 14 | 9 (61 cycles, every site, against 52) | met |
| setup, 5% OCV, 30 ps uncertainty | slack at least 0 | +43.5 ps (func, SS) | met |
| hold, 8 ps uncertainty | slack at least 0 | +6.4 ps (FF) | met |
| port registers within 30 ps of the mean | SS and FF | own: -19.9 ps (SS), +13.5 ps (FF); sign-off: 19.4 ps | met |
| static IR drop (6 and 4 mW a macro assumed) | 3% a rail | 1.35% (9.4 mV, VSS), 0.65% VDD | met |
| clock slew at registers (TT) | at most 60 ps | 32.5 ps | met |
| SLVT share | at most 28% | 3.9% | met |
| utilization at the start | about 54% | 53.7% | met |
| cells | about 62,000 synthesized | 60,067 synthesized, 64,643 placed, 78,643 in the routed block (78,000 planned) | met |
| power, workload at TT | none | 79.02 mW (estimate, SRAMs assumed) | -- |

Closed for the derivative: the model's schedule with the short period first
and lane 4's exponents banked (its checker fails on the old schedule for
each), the specification and its design review (D1 to D16 in
[doc/design_review.rst](doc/design_review.rst)), the RTL and bench at three,
four and five lanes (run 11), synthesis at each count (42,739, 47,334 and
60,073 cells with the macros), the floorplan with lane 4 beside the
normalizer and its check, scan, clock trees, routing, GDS, the whole
sign-off in both modes (runs 12 and 14), the equivalence proof of the placed
netlist (run 15), and the hand-off views with their integration notes.

### Equivalence at five lanes

The proof of the placed five-lane netlist gave no verdict in run 12. Run 15
found the cause: lane 4 reads its 24 accumulators with a 5-bit index, a read
that the RTL leaves x past the end, and the job held every x of the RTL
free, so the netlist had to match each value. The 656 registers that the
checker named are the top eight bits of every accumulator, which nothing
reads and synthesis removes at both levels. With an x of the RTL free to
take any value, the proof passes in 36 s. At five lanes a netlist with two
registers swapped gives no verdict rather than a counterexample, so there a
flow error shows only as a missing proof.

## Open

- The five-lane equivalence proof lets an x of the RTL take any value, so a
  read past the end of lane 4's bank that reached an output would not show
  in it, and for a damaged five-lane netlist the checker gives no
  counterexample, only no proof (run 15).
- Mutants that change no output under any input the specification allows
  survive: the own-slot enable of the input unit at both levels, the link
  unit's first-word enable at four lanes, and at five lanes an extra bank
  read of the next site and extra link-register loads in the drain. The
  mutant bars pass with them (run 09, run 11).
- Paths through the SRAMs, their power and the IR drop rest on the kit's
  typical-only SRAM views and the assumed macro power, and are estimates.
  The kit has no LVS deck: LVS traces metal and vias to the cells' pins. It
  has no antenna rules.
- Sign-off's DRC judges a fifth of the die's windows in each run. For four
  lanes 23 draws judged 287 of 425 windows with no violation (run 09); the
  138 that no draw reached, 89 of them over the SRAM macros, are not judged
  by the kit's deck. For five lanes 12 draws judged 311 of 486 windows with
  no violation (run 16). The draws stopped once one added fewer than five
  new windows, and the 175 never drawn (119 over the macros, 29 of fill
  only, 27 with logic) are not judged.
- Some compare points of sign-off's RTL check rest on random cycles (28 at
  four lanes, up to 326 at five, lane 4's products among them).
- The Liberty views are checked on ideal clocks, so a top must balance its
  tree to the block's insertion delays. The shift models' read-back takes
  the chain list from the build, which is not a hand-off view.
- Three lanes have no level, so no layout, timing or equivalence proof.
- Most hold buffers sit on scan-chain hops at both levels. A chain order
  that keeps each clock gate's flops together would likely remove many of
  them; it is not tried.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's check (`python3 -m model.check`), and for each level
sign-off's lock, design, bench, coverage and mutant checks. At four lanes it
adds the normalizer bench against fresh model vectors (`make unit`), a stream
of 256 slices (`make long`), the four-state check of the control outputs
after reset, synthesis and the flow through placement with its floorplan
check, the equivalence proof of the placed netlist and the early sign-off of
the placed DEF. At five lanes it adds the runs beyond sign-off's, the
throughput figures against the model, the normalizer bench, the 256-slice
stream, the four-state check, and the flow through placement with its
floorplan check and the equivalence proof of the placed netlist. The
five-lane early sign-off of the placed DEF took CI past its 20-minute aim
(1,203 s on a fresh clone of e01e40f, run 17), so it stays outside CI:
`make early-levels` runs it at both levels. CI then took 1,050 s on a fresh
clone of bffbdb6 with an empty `HOME`. `make check-port-assertions` shows the macro-port assertion
stopping a damaged copy of the RTL at three, four and five lanes.

Three lanes stay outside CI: `make bench3` runs their sign-off runs, the runs
beyond them, the figures and the normalizer bench, and `make LANES=3 long
xcheck` the 256-slice stream and the four-state check. `make synth-lanes`
synthesizes at three, four and five lanes, and `make compare-release`
compares the four-lane netlist with release 1.0's.

`make` builds the four-lane level through routing, the GDS and the hand-off
views (`build/dslash_tile/views/`: GDS, LEF, SS and FF Liberty of each mode,
netlist, SPEF and the SDC of each mode), each read back before it counts as
built. `make LEVEL=dslash_tile_l5` does the same for the derivative into
`build/dslash_tile_l5/`. `make signoff` (with `LEVEL` as above) runs `signoff
run signoff/LEVEL.toml` and then the project's own checks: the scan shift
through all eight chains, the four-state check after reset, the clock report
(port-register skew and insertion delay), the cell report, the floorplan
check and the equivalence proof of the placed netlist. `make
check-views-damaged` shows each read-back of the views failing on a damaged
copy, `make check-equivalence-damaged` shows the proof failing on a placed
netlist with two registers swapped, and `make clock-budget` gives the skew
the top may leave between the two clock ports. `make signoff-levels` signs
off both levels in turn, and `make sim` runs the bench in the simulator.

The project needs the sign-off command `signoff`, Python 3, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) names with their versions and
steps. `build/` holds every result and is rebuilt by `make`.
