# YENISEI-DSLASH tile

`dslash_tile` applies the Wilson-clover Dirac operator to the even sites of a
4x4x4 block of a lattice QCD accelerator, one time slice after another. It
takes spinors, compressed links and clover blocks on a 128-bit AXI4-Stream,
rebuilds each link's third row, runs 264 complex products a site on four
multiply-accumulate lanes, and sends each result as seven 64-bit beats. It is
one flat block in ASAP7 at 1.0 GHz with six SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

Version 1.0. The release note is [doc/release.rst](doc/release.rst).

![Routed layout](doc/images/routed.png)

The picture is the routed block (`make doc-image`, which also draws the
placed one as `doc/images/layout.png`): the four spinor banks and their spine
on the west side, the two staging macros east of them, the lanes and the
normalizer in the east half, input pins west, output pins east.

## Targets and results

Sign-off figures are from run 09, the layout of commit 637a3b4
([runs/signoff.csv](runs/signoff.csv), [runs/](runs/README.rst)).

| target | limit | measured | state |
|---|---|---|---|
| sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |
| bit-exact against the model | every beat | 12 bench runs, RTL and both netlists; 256-slice stream and 20,000 normalizer vectors on the RTL | met |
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
| cells | about 50,000 | 47,328 synthesized, 59,438 placed and routed | met |
| power, workload at TT | none | 72.00 mW (estimate, SRAMs assumed) | -- |

## State

The design is signed off on the outline fixed at RTL freeze: the whole
sign-off run gives SIGNOFF PASS in both modes at SS and FF with the outline
goal met (run 09), and the project's own checks pass on the same layout, so
`make signoff` ends without an error. A skew stage on the routed database
holds every port register within 20 ps of its clock's mean on the routed
extraction, and fails the build otherwise, so the 30 ps of the
specification keeps a 10 ps margin on any rebuild. `make views` builds the
hand-off views and reads each back with the tool that will use it. The RTL
was frozen at commit d00c520 and has changed once since, in the normalizer
(commit f4cb64b, review case R13).

Release 1.0 is commit 2a773d7 (tag `v1.0`). Its release run
(`signoff run signoff/dslash_tile.toml --release`) passed with nothing
open, and `make signoff` from a clean checkout of it rebuilt the layout in
43 minutes with every recorded figure equal (run 10).

Open:

- The RTL implements four lanes only. Three- and five-lane schedules exist in
  the model, but their cell counts are estimates from the lane's own count,
  not synthesis results (run 01).
- Two mutants survive that change no output under any input, the
  specification's error cases included (`dslash_input` own-slot enable,
  `dslash_link` first-word enable). Run 09 gives the argument for each; the
  mutant bars pass with them.
- Paths through the SRAMs, their power and the IR drop rest on the kit's
  typical-only SRAM views and the assumed macro power, and are estimates.
  The kit has no LVS deck: LVS traces metal and vias to the cells' pins. It
  has no antenna rules.
- Sign-off's DRC judges a fifth of the die's 425 windows in each run. 23
  draws with further seeds judged 287 of them with no violation (run 09).
  The 138 windows that no draw reached, 89 of them over the SRAM macros and
  34 of fill alone, are not judged by the kit's deck.
- The Liberty views are checked on ideal clocks, so a top must balance its
  tree to the block's insertion delays. There is no timing model of shift
  mode.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's check (`python3 -m model.check`), the normalizer bench
against fresh model vectors (`make unit`), a stream of 256 slices
(`make long`), sign-off's lock, design, bench, coverage and mutant checks,
the four-state check of the control outputs after reset, synthesis and the
flow through placement with its floorplan check, the equivalence proof of
the placed netlist and the early sign-off of the placed DEF.

`make` builds through routing, the GDS and the hand-off views
(`build/views/`: GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of
each mode), each read back before it counts as built.
`make signoff` does that from a clean checkout, runs `signoff run
signoff/dslash_tile.toml` and then the project's own checks: the scan shift
through all eight chains, the four-state check after reset, the clock report
(port-register skew and insertion delay), the cell report and the floorplan
check. `make check-views-damaged` shows each read-back of the views failing
on a damaged copy, and `make clock-budget` gives the skew the top may leave
between the two clock ports. `make sim` runs the bench in the simulator.

The project needs the sign-off command `signoff`, Python 3, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) names with their versions and
steps. `build/` holds every result and is rebuilt by `make`.
