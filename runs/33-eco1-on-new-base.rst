ECO 1 on the new four-lane base
===============================

ECO 1 was made again by its scripts, ``flow/eco1.tcl`` and
``flow/eco1_repair.tcl``, on the final database of run 32's four-lane
layout, and signed off with ``[frozen]`` against that layout's final DEF.

Driver lookups
--------------

The first pass stopped in the edit. On the new base hold repair had put
cells on two of the short paths that the script looks through:

- ``framing_q``'s D input is driven by ``hold5400`` (HB), not by
  FRAMING's NOR2, which release 1.3's direct lookup expected;
- the ``cfg_wdata[1]`` input of the clear request's AND2 is behind
  ``hold5090`` (HB2).

The script now finds every driver through buffers and hold cells
(finding S4). Its first version of that compared the AND2's input,
followed back through buffers to the ``cfg_wdata[1]`` port, with the
net after the port's buffer, and stopped with ``no AND2 with
cfg_wdata[1]``. Both sides of every comparison now follow buffers, and a
port's net counts only its loads.

As a probe of the lookups, a scratch copy of the base database got eight
more hold cells, one in front of each pin that the script looks through:
``round_up_q/D``, the round-up gate's B, its inverter's A, ``framing_q/D``,
both inputs of FRAMING's gate, the ``cfg_wdata[1]`` gate's input and the
``cfg_wdata[2]`` port buffer's input. The edit ran through on it (26
cells added, 78 nets touched). The probe's database and its script are
not kept.

The edit and the repair
-----------------------

==========================================  ===============  ===============
figure                                      release 1.3      release 1.4
==========================================  ===============  ===============
start database                              release 1.2's    run 32's
cells added by the edit                     26               26
nets touched by the edit                    78               78
worst hold before repair, FF (ps)           -1.0             +0.7
hold cells added by the repair              5                4
cells added in all                          31               30
fill taken out, changed, new                134, 17, 142     139, 17, 141
spare cells moved or used                   --               none of 754
==========================================  ===============  ===============

The repair's four cells mend ends below the flow's 10 ps margin on the
extraction of the edited DEF. The new paths' worst slack on the flow's
extraction with sign-off's constraints: setup +673.6 ps into the new flops
and +695.3 ps from them at SS, hold +18.1 ps into them and +43.2 ps from
them at FF, and +21.7 ps of hold into ``rdata_q[2]``.

The floorplan check of the ECO's final DEF finds all 754 spare cells where
the place stage put them, tied and unloaded, and the largest distance to a
group still 19.3 um. ``make clock-budget`` gives 68.2 ps later and 35.4 ps
earlier at FF, against the published 58 and 35 ps.

Sign-off
--------

``make LEVEL=dslash_tile_eco1 signoff SIGNOFF_FLAGS=--record`` gave
SIGNOFF PASS with 29 checks and renewed the level's recorded figures
(``runs/excerpts/33-signoff.txt``). ``[frozen]`` passed 7 of 7: ports,
pins, pin order, outline, placement and clock tree unchanged but for the
four listed new sinks, and no except name without its change. Its figures:
30 cells added, none removed, resized or moved, 95 nets rerouted. Setup
is +11.3 ps at SS and hold +7.1 ps at FF, against the base's +12.2 and
+7.0 ps. The own checks passed: scan shift through all eight chains (1,332
flops at most), the four-state check of the patched copies, the clock,
cell (53,159 placed cells, 754 of them spares) and hold reports, the
floorplan check and the proof against the patched RTL (EQUIVALENT).

Views
-----

``make compare-views`` finds the LEF's 326 pins and its size equal to the
new four-lane block's. Of the 1,192 tables of the functional SS model, 98
moved by more than 0.5 ps, and 83 of the FF model's. The largest are the
hold arcs of ``cfg_araddr`` at ``cfg_clk`` (up to +117.7 ps at SS and
+65.9 ps at FF): the new decode of the STATUS address is a short path into
``rdata_q[2]``, and the port's hold requirement grows with it. The block
holds it against the constraints' minimum input delay of 0, and sign-off
times it at both corners. Release 1.3's largest were setup arcs of the same
ports, where the repair had put hold cells on that path.
