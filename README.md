# YENISEI-DSLASH tile

`dslash_tile` applies the Wilson-clover Dirac operator to the even sites of a
4x4x4 block of a lattice QCD accelerator, one time slice after another. It
takes spinors, compressed links and clover blocks on a 128-bit AXI4-Stream,
rebuilds each link's third row, runs 264 complex products a site on four
multiply-accumulate lanes, and sends each result as seven 64-bit beats. It is
one flat block in ASAP7 at 1.0 GHz with six SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Placed layout](doc/images/layout.png)

The picture is the placed design (run 02 in [runs/](runs/README.rst)): the
four spinor banks and their spine on the west side, the two staging macros
east of them, the lanes and the normalizer in the east half.

## Targets and results

Figures from commit 205595f unless the row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| bit-exact against the model | every beat | 12 bench runs pass (signoff bench) | met |
| throughput | at most 264 lane-cycles a site | 264 (`test=workload`) | met |
| latency over product cycles | at most 14 | 1 (67 cycles, every site) | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass | met |
| placed cells | about 50,000 | 48,323 (LANES = 4) | met |
| utilization at the start | 54%, 3:2, north-south long | 164.6 x 247.3 um, 54.9% placed | met |
| setup at SS, placed, ideal clocks | WNS at least -50 ps | +71.0 ps, TNS 0 | met |
| SLVT share | at most 28% | 2.3% | met |
| equivalence, placed netlist to RTL | proved | proved | met |
| sign-off, both modes, SS and FF | SIGNOFF PASS | not run yet | open |
| static IR drop | 3% a rail | not run yet | open |

## State

Closed: specification, model with its schedule check at three, four and five
lanes, the whole RTL with all six macros, the testbench with its figures,
coverage and mutants, constraints for both modes, synthesis and the flow
through placement, equivalence, and the early sign-off of the placed DEF.

Open:

- Scan chains are not stitched; the clock trees, routing, GDS and the whole
  sign-off are not run yet.
- The RTL implements four lanes only. Three- and five-lane schedules exist in
  the model, but their cell counts are estimates, not synthesis results
  (run 01).
- Two mutants survive that change no output under any input the
  specification allows (`dslash_input` own-slot enable, `dslash_link`
  first-word enable); the mutant bars pass with them.
- A stream of 256 slices (SLICES = 0) is not simulated.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's check (`python3 -m model.check`), sign-off's lock,
design, bench, coverage and mutant checks, the four-state check of the
control outputs after reset, synthesis and the flow through placement with
its floorplan check, the equivalence proof of the placed netlist and the
early sign-off of the placed DEF. `make sim` runs the bench in the simulator.

The project needs the sign-off command `signoff`, Python 3, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) names with their versions and
steps. `build/` holds every result and is rebuilt by `make`.
