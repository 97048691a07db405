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

Sign-off figures are from the recorded run at commit c7847b0
([runs/signoff.csv](runs/signoff.csv), run 08 in [runs/](runs/README.rst)).

| target | limit | measured | state |
|---|---|---|---|
| sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |
| bit-exact against the model | every beat | 12 bench runs, RTL and both netlists; 256-slice stream and 20,000 normalizer vectors on the RTL | met |
| throughput | at most 264 lane-cycles a site | 264 (`test=workload`) | met |
| latency over product cycles | at most 14 | 1 (67 cycles, every site) | met |
| setup, both modes and corners, 5% OCV, 30 ps uncertainty | slack at least 0 | +43.1 ps, TNS 0 | met |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +9.4 ps (FF) | met |
| static IR drop (6 and 4 mW a macro assumed) | 3% a rail | 1.48% (10.3 mV, VSS) | met |
| SLVT share | at most 28% | 2.9% | met |
| routing layers | signals M1 to M7 | M1 to M7 | met |
| outline | 3:2, north-south long, 54% at the start | 165.5 x 248.4 um, 54.0% | met |
| cells | about 50,000 | 47,328 synthesized, 58,564 placed and routed | met |
| port registers, own measurement | within 30 ps of the mean | worst 24.3 ps at SS (sign-off: 24.9 ps of port skew) | met |
| clock slew at registers (TT) | at most 60 ps | 53.1 ps | met |
| power, workload at TT | none | 71.80 mW | -- |

## State

The design is signed off: the whole sign-off run gives SIGNOFF PASS in both
modes at SS and FF (run 08), and the project's own checks pass on the same
layout, so `make signoff` ends without an error. `make signoff` from a clean
checkout of 408cd38 rebuilt the same layout in 27 minutes, with every
recorded figure equal. The RTL was frozen at
commit d00c520 and has changed once since, in the normalizer (commit
f4cb64b): the output exponent now stays in 0..255, a zero result takes
exponent 0 and mantissas saturate at the top (review case R13 in
[doc/design_review.rst](doc/design_review.rst)). The layout was rebuilt from
synthesis for it. The ECO stage now also repairs slew on the scan enable's
nets, which sign-off found over the limit on the first rebuilt layout
(run 07).

Open:

- The RTL implements four lanes only. Three- and five-lane schedules exist in
  the model, but their cell counts are estimates from the lane's own count,
  not synthesis results (run 01).
- Two mutants survive that change no output under any input the
  specification allows (`dslash_input` own-slot enable, `dslash_link`
  first-word enable); the mutant bars pass with them.
- The port-register skew is met on this layout without a change to the
  re-hang stage of the clock tree, which missed by up to 0.2 ps on the
  previous one (run 05). A later layout can miss again.
- Paths through the SRAMs, and their power, rest on the kit's typical-only
  SRAM views and are estimates. The kit has no LVS deck: LVS traces metal
  and vias to the cells' pins. It has no antenna rules.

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
