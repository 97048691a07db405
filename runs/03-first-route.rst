First routed layout
===================

The first pass through scan stitching, clock trees, routing, the ECO and
the GDS, on the placed design of run 02 (commit 205595f with the back-end
stages of afb7b3b).

Scan and clock trees
   Eight chains of 1,323 flops, stitched by location. The 50 cfg_clk flops
   close one chain behind a lockup latch (``scan_lockup_N``, open while its
   clock is low). Placement had driven ``scan_en`` through a chain of 15
   buffer levels; the stitch stage replaces it with a tree of four levels
   (1, 8, 64 and 512 buffers). The tree builder bounded skew at 30 ps and
   used BUFx12 throughout. cfg_clk reached its registers 87.6 ps before
   clk at SS; a delay chain at its root closed the gap to under 6 ps.

Port-register skew
   Extracted, 21 port registers lay more than 30 ps from the mean arrival
   at SS (worst +39.7 ps, ``u_input.fill_beat_q[1]`` in the north spine):
   their clock nets detour through the crowded spine, which the tree
   builder's estimate misses and the global-route estimate shows (+38.8).

   ===============================  ====================  ============
   trial (global-route estimate)    beyond 30 ps at SS    worst at SS
   ===============================  ====================  ============
   no fix, extracted                21                    +39.7
   tree bound of 15 ps              5                     +35.2
   trunks on M4 to M7               7                     +40.9
   clock-net repair                 185                   +111.4
   re-hang late registers, extr.    0                     +21.6
   ===============================  ====================  ============

   The fix kept: after the tree, a late port register or its clock gate
   moves to the ungated tree net nearest the mean.

Routing
   Detailed routing left 62 violations, and sign-off's routing check listed
   the same: south-edge pins on M5 over the VSS M5 straps (25 pin-to-VSS),
   24 between abutting macros, 4 wires against macro obstructions and 9
   between pins. Excerpt of ``routing/violations.txt``::

      rules/Corner_Spacing/M4: VSS and cfg_bready at 81.357 0.030 um
      rules/Cut_Short/V3: scan_in[4] and scan_in[5] at 163.521 0.060 um
      rules/Metal_Spacing/M4: _011097_ and inst:u_bank3.u_macro at 58.356 163.080 um
      shorts: VSS to cfg_wdata[18] on M5 at 1.538 0.006 um

   Timing on sign-off's own extraction passed in both modes at both
   corners (func SS setup +74.0 ps, hold +26.1 ps; FF setup +249.8 ps,
   hold +6.3 ps), as did clocks, electrical and placement.

Fix (run 04): pins placed after the grid, so that the pin placer keeps
them off the straps; 2.16 um between the two macro rows and 2 um between
the east banks and the staging macros. A trial with these three changes
routed with no violation and passed sign-off's routing, drc and lvs.
