First placement
===============

The first placement of the whole tile on the designed floorplan, with scan
flops swapped in, LVT and SLVT logic, 5% derates and 30 ps setup
uncertainty at SS, ideal clocks and placement parasitics.

======================  =======================
figure                  value
======================  =======================
core                    164.592 x 247.320 um
cells (no taps)         48,323
utilization             55%
SLVT share              2.3%
WNS clk / cfg_clk       +71.0 ps / +608 ps
TNS                     0
======================  =======================

The core comes from 7,898 um2 of cells (flops counted at their scan twin)
and 13,981 um2 of macros at 54%, 1.5 times as tall as wide. The bank block
stands at the north end of the west side with its 25 um spine, the staging
macros east of it with pins east, the lanes and the normalizer in the east
half, the input pins on the west edge south of the bank block, the output
stream and hold on the east edge, and the configuration block, clocks,
resets and scan on the south edge.

The worst paths end in the normalizer's lane sums, the lanes' second
multiplier stage and the accumulators, all between +71 and +81 ps. The
``s_axis_tready`` output has +76 ps against its 450 ps budget.

``signoff run --early`` on the placed DEF passes sdc, constrained,
exceptions and the tap rule in both modes and corners. The placed
netlist, with scan flops and ``scan_en`` held low, is proved equal to the
RTL (``make equivalence``, about a minute).

Equivalence first ended with no verdict on every setup tried (free
registers: the checker asked for the reset; with both resets named: out of
budget at 1,350 s; registers paired: 12,423 without a partner). Synthesis
in its provable mode fixed that: the RTL and the synthesized netlist were
proved equal in 27 s, for 108 fewer cells and +71.0 ps in place of
+62.9 ps. The worst paths are in ``runs/excerpts/02-placed-timing.txt``.

What was not run: clock trees and routing; the timing above has ideal
clocks.
