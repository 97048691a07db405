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

![Placed layout](doc/images/layout.png)

The picture is the placed design (`make doc-image`): the four spinor banks and
their spine on the west side, the two staging macros east of them, the lanes
and the normalizer in the east half, input pins west, output pins east.

## Targets and results

Sign-off figures are from the recorded run at commit 31543e3
([runs/signoff.csv](runs/signoff.csv), run 06 in [runs/](runs/README.rst)).

| target | limit | measured | state |
|---|---|---|---|
| sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |
| bit-exact against the model | every beat | 12 bench runs, RTL and both netlists | met |
| throughput | at most 264 lane-cycles a site | 264 (`test=workload`) | met |
| latency over product cycles | at most 14 | 1 (67 cycles, every site) | met |
| setup, both modes and corners, 5% OCV, 30 ps uncertainty | slack at least 0 | +39.7 ps, TNS 0 | met |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +6.8 ps (FF) | met |
| static IR drop (6 and 4 mW a macro assumed) | 3% a rail | 0.51% (3.5 mV) | met |
| SLVT share | at most 28% | 1.5% | met |
| routing layers | signals M1 to M7 | M1 to M7 | met |
| outline | 3:2, north-south long, 54% at the start | 164.6 x 247.3 um, 54.1% | met |
| cells | about 50,000 | 45,251 synthesized, 56,256 placed and routed | met |
| port registers, own measurement | within 30 ps of the mean | 2 at up to 30.2 ps at SS (sign-off: 28.7 ps) | open |
| clock slew at registers (TT) | at most 60 ps | 45.7 ps | met |
| power, workload at TT | none | 72.15 mW | -- |

## State

The design is signed off: the whole sign-off run gives SIGNOFF PASS in both
modes at SS and FF, and `make signoff` from a clean checkout of f3925ba
rebuilt the same layout and passed again with every recorded figure equal
(run 06). The RTL is frozen at commit d00c520. `make signoff` still ends with
an error, from the project's own clock report below.

Open:

- The project's own clock report finds 2 port registers up to 30.2 ps after
  the mean clock arrival at SS, against the specification's 30 ps (sign-off's
  own clocks check passes). Three re-hang thresholds gave 8, 4 and 2 misses;
  it stays in `signoff/pending` (run 05).
- The RTL implements four lanes only. Three- and five-lane schedules exist in
  the model, but their cell counts are estimates from the lane's own count,
  not synthesis results (run 01).
- Two mutants survive that change no output under any input the
  specification allows (`dslash_input` own-slot enable, `dslash_link`
  first-word enable); the mutant bars pass with them.
- A stream of 256 slices (SLICES = 0) is not simulated.
- Paths through the SRAMs, and their power, rest on the kit's typical-only
  SRAM views and are estimates. The kit has no LVS deck: LVS traces metal
  and vias to the cells' pins. It has no antenna rules.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's check (`python3 -m model.check`), sign-off's lock,
design, bench, coverage and mutant checks, the four-state check of the
control outputs after reset, synthesis and the flow through placement with
its floorplan check, the equivalence proof of the placed netlist and the
early sign-off of the placed DEF.

`make` builds through routing, the GDS and the hand-off views
(`build/views/`: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC).
`make signoff` does that from a clean checkout, runs `signoff run
signoff/dslash_tile.toml` and then the project's own checks: the scan shift
through all eight chains, the four-state check after reset, the clock report
(port-register skew and insertion delay), the cell report and the floorplan
check. `make sim` runs the bench in the simulator.

The project needs the sign-off command `signoff`, Python 3, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) names with their versions and
steps. `build/` holds every result and is rebuilt by `make`.
