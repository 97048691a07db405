Hold buffers of release 1.1 by origin
=====================================

Before any change to the flow, ``scripts/hold_origins.tcl`` (``make
hold-report``) sorted every hold buffer of release 1.1's routed layouts
(commit e01e40f: run 09's layout at four lanes, run 14's at five) by the pins
that its chain of hold buffers ends on, and timed a sample of the paths at
FF on the layout's own extraction. The tables are in
``runs/excerpts/18-hold-origins-dslash_tile.txt`` and
``runs/excerpts/18-hold-origins-dslash_tile_l5.txt``.

By origin
---------

A scan hop is "one leaf" when launch and capture flop hang on one clock
net, "one gate" when they hang on different leaves below one clock gate
(or both on the ungated tree), and "across gates" otherwise.

=================================  ==========  ==========
origin                             four lanes  five lanes
=================================  ==========  ==========
scan hop, one leaf                 0           4
scan hop, one gate                 22          23
scan hop, across gates             5,536       9,420
scan hop, from a scan_in port      22          34
clk/cfg_clk crossing               0           0
functional, normalizer             1,015       661
functional, input unit             548         565
functional, SRAM inputs            477         887
functional, link unit              30          394
functional, projector              123         300
functional, lanes                  71          170
functional, other units            104         289
scan and functional behind one     212         339
hold buffers                       8,160       13,086
on scan hops                       5,580       9,481
=================================  ==========  ==========

Almost every scan-hop buffer sits on a hop between flops below different
clock gates. The chains are stitched after placement by position, before
the clock trees, so neighbouring flops of one chain often belong to
different gates and so to different branches of the tree.

Fast-corner figures
-------------------

For the sampled scan hops of the four-lane layout (12 across gates, 10
below one gate), the capture flop's clock arrives 12 to 41 ps after the
launch flop's. Clock-to-output (QN) is 30 to 38 ps and the scan input's
library hold time 4.9 to 7.4 ps, against which the constraints add 8 ps of
uncertainty and remove the shared part of the tree (clock reconvergence
pessimism, 6 to 18 ps). A hop is therefore short once its skew passes
about 15 ps. Each buffered hop carries one to three buffers and ends with
14 to 38 ps of slack, far more than its repair margin: the clock-tree
stage repairs on estimated wires with a 10 ps margin and, as run 20
showed, the repair also pads ends that already meet it. The five-lane
sample gives skews of 17 to 40 ps.

The functional paths with the most data delay are of three kinds:

- register to register, across clock gates: the link unit's own words at
  four lanes (launch 144 ps, capture 191 ps, 45 to 48 ps of skew) and the
  input unit's low words at five (68 ps of skew);
- input ports to the input unit's registers, which were clocked 20 to 25 ps
  after the registers' mean, where the ports' minimum input delay counts
  from; four to six buffers a bit;
- register to SRAM: the macros' clock arrived 63 to 72 ps after the
  registers that feed them, and the macro needs 50 ps of hold on every
  input, so a path needed 110 to 140 ps of data delay. The macro's clock
  pin took the nearest net of the register tree, and on a later layout of
  the same method (run 19) that pin saw 57 ps of wire delay and 130 ps of
  slew.

Decisions
---------

- Order each chain by clock-tree leaf once the tree stands, keeping its
  ports, members, cfg_clk flops and lockup latch (run 19).
- Judge the functional causes at the clock-tree stage: the macros' clock,
  the tree's bound on skew, the kit's hold cells, and the repair's own
  padding (run 20).

The check's ``FAIL`` line on these layouts, which is the project's check
failing on a bad input: ``FAIL hold buffers on scan hops: 5580, at most 1116
for dslash_tile`` and ``9481, at most 1896 for dslash_tile_l5``.
