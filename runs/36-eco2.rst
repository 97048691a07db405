ECO 2: periodic time boundary, metal-only
=========================================

ECO 2 was made by ``flow/eco2.tcl`` and ``flow/eco2_route.tcl`` (commit
5b57cea, signed off at bedf92c) on the
final database of the ECO 1 level, rebuilt by make from release 1.4's
sources (final DEF sha256 fc5e62bbd079, equal to run 33's), and signed off
with ``[frozen]`` against that level's final DEF. The ECO level's final DEF
is sha256 5791cccddd01.

First pass and its fixes
------------------------

The first pass ran through and kept the clock-port budget, but a partial
sign-off failed its electrical check::

   port_buffers: cfg_wdata[8], cfg_wstrb[1] meet logic with no buffer

The two ports had no load in the base, so the flow gave them no input
buffer. Each now takes the spare buffer nearest its pin (groups 0 and 55),
which adds two cells to the cone, 22 in all.

The leaf check (finding P1) was wrong in the first pass. It set the new
load on the leaf net with ``set_load``, but a load set on a net replaces
the net's extracted wiring with that lumped value, and reading the
extraction again does not bring it back. The check so read
``clknet_leaf_43_clk`` with 3.5 fF in place of its 17.0 fF of wire, 9 ps
early, and reported the port hold into its registers rising from 24.5 to
33.3 ps. The stage now takes the change between the lumped wire alone and
the lumped wire with the load, and adds it to the extracted slack. A leaf
that is refused keeps its lumped wire for the rest of the session, and the
taken one its wire plus the load, which stands in for the new branch in
the hold estimates that follow. A hold report with no slack line and no
"No paths found" now stops the stage, where it gave an empty figure
before.

=============================  ============  ============
port hold at FF into the leaf  first pass    now
=============================  ============  ============
``clknet_leaf_3_cfg_clk``      11.8 -> 11.4  11.8 -> 10.7
``clknet_leaf_43_clk``         24.5 -> 33.3  24.5 -> 23.3
=============================  ============  ============

The same estimate on the SLICES copy's gated leaf ``_012003_`` (about 1 fF
of wire, 35.46 ps of crossing hold at FF) gives 33.0, 31.8 and 30.8 ps with
2, 3 and 4 fF added, below the published 35 ps, so the copy stays on a
plain ``clk`` leaf with its load mux.

The layout
----------

==========================================  ==========================================
figure                                      ECO 2
==========================================  ==========================================
cells added, removed, moved, resized        0, 0, 0, 0 (sign-off's figures)
spare cells taken                           22 in groups 0, 3, 7, 14, 54, 55 and 56
largest distance to what a cell drives      69.6 um (``cfg_wstrb[1]``'s buffer)
delay stages for hold                       0
nets routed anew                            50
clock leaves extended                       2 (``clknet_leaf_3_cfg_clk``,
                                            ``clknet_leaf_43_clk``)
other nets' wiring                          56,934 nets and 2 special nets equal to
                                            the start byte for byte
router's rule check, whole die              0 violations
masks changed                               M1 V1 M2 V2 M3 V3 M4 V4 M5
masks unchanged                             V0 V5 M6 V6 M7 V7 M8 V8 M9 V9
chains changed                              0 (1,333 flops) and 2 (1,332), each
                                            inverting once more
==========================================  ==========================================

The 50 nets routed anew are:

- 22 new nets of the cone (``eco2_*``);
- 7 tie nets of the taken groups (``spare_G_low``), whose taken inputs
  were cut;
- 21 existing nets whose pins changed: the two SLICES write decodes, the
  write handshake and the inverted ``cfg_rst_n`` of the SLICES gate's
  enable, the first-beat net, the inverted ``rst_n`` net ``net4085``,
  the read decode's OR3 outputs, address inverter and address buffer
  (``_013046_``, ``_013047_``, ``_013052_``, ``net5``), the read gate's
  output ``_013116_``, the ports ``cfg_wdata[8]`` and ``cfg_wstrb[1]``,
  two scan enable nets, the scan predecessors' outputs ``_000001_`` and
  ``_010495_``, the two flag registers' outputs and the two flag
  inverters' outputs, which lost the link unit's pins to the gated
  flags.

The picture ``doc/images/dslash_tile_eco2_cells.png`` (``make
marked-image-eco2``) marks the taken spares in red and the wiring of the
52 nets in blue.

Hold and the leaves
-------------------

Each new path's hold, estimated on the start extraction in the stage,
against the final layout on the flow's extraction with the sign-off
constraints (``make eco2-report``, ``build/dslash_tile_eco2/report/``).
A port that is timed against ``cfg_clk`` counts among the ``cfg_clk``
starts too.

===========================================  ========  ========  =========
path, hold at FF                             target    estimate  final
===========================================  ========  ========  =========
ports into PERIODIC                          10 ps     26.2 ps   20.2 ps
ports and ``clk`` into the copy              10 ps     42.4 ps   36.4 ps
``cfg_clk`` into the copy (crossing)         38.6 ps   134.2 ps  44.3 ps
ports and ``cfg_clk`` into ``rdata_q[8]``    --        --        77.7 ps
through the gated ``first_slice``            --        --        98.8 ps
through the gated ``last_slice``             --        --        98.6 ps
===========================================  ========  ========  =========

No path needed a delay stage, since the cone's own gates and wires give
every path its delay. The stage's estimate of the crossing was 90 ps
above the final figure, and the cause was not traced. The final figure
keeps 5.7 ps over the target. Setup on the new paths at SS is at least
+223.6 ps.

Clock arrival at every sink of the two leaves, start and final
extraction (``build/dslash_tile_eco2/report/leaves.rpt``):

==========================  =====  ============  =====================
leaf                        sinks  new sink at   existing sinks moved
==========================  =====  ============  =====================
``clknet_leaf_3_cfg_clk``   6      153.24 ps     +0.67 to +0.95 ps
``clknet_leaf_43_clk``      13     161.54 ps     +0.91 to +1.25 ps
==========================  =====  ============  =====================

``make clock-budget`` on the routed ECO, before fill, and again on the
final files::

   ok   cfg_clk may arrive 68.2 ps later than clk at FF, published 58 ps
   ok   cfg_clk may arrive 35.6 ps earlier than clk at FF, published 35 ps

Sign-off
--------

``signoff run signoff/dslash_tile_eco2.toml --record`` gave SIGNOFF PASS
with 30 checks and wrote the level's figures to ``runs/signoff.csv``
(``runs/excerpts/36-signoff.txt``). ``[frozen]`` passed 16 of 16: ports,
pins, pin order, outline, base layers, clock tree but for the two listed
sinks, and the masks V5 to V9 and M6 to M9. The faults check caught all
26 hand-made faults, the 13 of ECO 2's cone and ECO 1's 13 of release
1.3. Gate-level simulation ran every bench run, the periodic one
included, on the synthesized and the final netlist.

===============================  ===============  ===============
figure                           ECO 1 (run 33)   ECO 2
===============================  ===============  ===============
placed cells                     53,159           53,159
cell area                        8,794.0 um2      8,794.0 um2
setup slack, worst (SS)          +11.3 ps         +12.1 ps
hold slack, worst (FF)           +7.1 ps          +7.1 ps
clock-port budget at FF          68.2 / 35.4 ps   68.2 / 35.6 ps
wire length                      545,722 um       546,554 um
power, workload at TT            71.48 mW         71.48 mW
nets rerouted                    95               52
===============================  ===============  ===============

The worst setup path is the same in both, from ``rst_n`` into the
projector's spinor clock gate, and none of the ECO's nets lies on it. Why
it gained 0.8 ps was not traced.

The own checks passed (``make LEVEL=dslash_tile_eco2 own-checks``): scan
shift through all eight chains (1,333 flops at most), the four-state check
on the patched copies, the clock, cell and hold reports, the clock budget,
the floorplan check of the final DEF and of the database with the taken
list, and the proof of the edited database's netlist against the RTL with
both patches (EQUIVALENT). ``make check-eco2-spares-damaged`` showed the
floorplan check failing on a copy with ``spare_10_aoi``'s ``dont_touch``
cleared and on one with ``spare_0_buf`` moved one site east.

Views
-----

``make compare-views`` finds the LEF's 326 pins and its size equal to the
ECO 1 level's, and 81 more obstruction rectangles. Each Liberty view gains
the eight setup and hold tables of ``cfg_wdata[8]`` and ``cfg_wstrb[1]``,
and the comparison fails on any other new table. Of the other 1,192
tables of the functional SS model, 120 moved by more than 0.5 ps, the
largest the setup arcs of ``cfg_araddr[5]`` to ``[7]`` (+90.8 ps), whose
bits now also load the read decode's NOR2.

DRC
---

Sign-off's DRC passed on its draw of 85 of the 425 windows, 4 of them
among the 32 windows that hold the ECO's wires or taken spares (5,0, 5,3,
7,6 and 8,1). It draws the windows at random and takes no list, so this
target is a row in ``signoff/pending`` whose reason starts with 'tool:'.
``make LEVEL=dslash_tile_eco2 eco2-drc-windows`` stands in. It finds the
windows from the 2,393 shapes of the 52 nets that differ from the start and
the places of the taken spares, clips the start and the ECO GDS to each
window with a 1 um halo, runs the kit's deck on every clip, and compares the
markers that lie in each window (``runs/excerpts/36-drc-windows.txt``):

=========  ===========  =========  =======
rule       start        ECO        new
=========  ===========  =========  =======
M4.S.5     202          216        16
M4.S.3     20           21         1
M4.S.4     4            5          1
all        365          381        18
=========  ===========  =========  =======

The windows are, by column and row of the 10 um grid: 0,0 0,1 1,1 2,1
3,1 to 3,6, 4,1 4,3 to 4,7, 5,0 5,1 5,3 5,5 5,6, 6,0 6,1 6,5 6,6, 7,0
7,1 7,6, 8,0 8,1, 9,0 and 9,1. Every other rule has the same count on
both sides. The 18 new markers sit on wiring that the ECO added, mostly
short parallel runs of M4 beside new VIA45 pads, in 7 of the windows. The
start breaks the same three rules 226 times in these windows, sign-off
lists them among the rules that stock blocks break and does not judge
them, and the router's own rule check finds none. The check therefore
fails only on a new marker of a rule that the start does not break there,
and passed in 983 s with 6 jobs. On a copy with an M2 shape 12 nm beside
an ECO wire it fails on M2.S.1 in window 1,1 (``make
check-eco2-drc-damaged``).

The new M4 markers were not removed. Routing those nets again was not
tried, since the router does not see these rules.

Time
----

From the start database to the ECO's GDS, the stage, the routing session,
the splice and its checks, the extraction, the clock budget and the final
files took about 2 minutes (inputs stamped 14:07:04, GDS written 14:09:00),
beside other runs.

Not done
--------

- The 18 new M4 spacing markers of the window DRC stand, in rules that
  the start breaks and sign-off does not judge.
- The DRC of the 28 ECO windows outside sign-off's draw rests on the own
  window check alone.

- The stage's hold estimate of the crossing into the copy was 90 ps above
  the final layout's, and why was not traced.
- The copy's ``rst_n`` reset changes no output: every stream loads the copy
  at its first beat before the flags are read. No fault removes it.
