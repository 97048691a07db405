YENISEI-DSLASH tile 1.0
=======================

Version 1.0 of ``dslash_tile`` is the signed-off block on the outline fixed
at RTL freeze, with the views and notes for chip integration. The tile
applies the Wilson-clover Dirac operator to the even sites of a 4x4x4 block
at 1.0 GHz in ASAP7, with four multiply-accumulate lanes and six SRAM
macros.

Contents
--------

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
--------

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
-----------------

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
