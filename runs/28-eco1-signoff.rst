ECO 1 signed off
================

The ECO level ``dslash_tile_eco1`` was built with ``make
LEVEL=dslash_tile_eco1 signoff`` on the layout of run 26's third pass. make
first brought the four-lane level up to date, which reused every stage:
its final DEF is release 1.2's (sha256 fb5683c8e67c, run 24's), so the
ECO starts from release 1.2's database. The ECO stages, from that database
to the final files and GDS, took 1 min 35 s. The whole sign-off took
31 min beside three DRC draws (run 29).

The first whole run (``runs/excerpts/28-signoff.txt``) passed 28 checks and
failed two:

- ``frozen``: the except list also named ``eco1_*``, the ECO's gates, and
  sign-off fails a name that matches no change. The new gates move no
  start cell and are no sinks of the clock tree, so they change no kept
  item. The list now names the four new flops alone, which are new sinks
  of existing clock leaves.
- ``record``: ``runs/signoff.csv`` had no row for the new level.

With the list mended, the whole run with ``--record`` passed and wrote the
level's 14 figures::

    SIGNOFF PASS dslash_tile_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record


The project's own checks then ran, and the floorplan check failed on the
final layout: it had been written for the placed DEF, and it read routed
wires through a call that the database does not offer, and counted the
lockup latch as a flop without scan. It now reads the routed layers from
the DEF's NETS section and leaves the lockup latch out, and it passes at
both levels. Every other own check passed:

- the scan shift through all eight chains with their new lengths (1,332
  flops at most, 256 bits each);
- the four-state check on the patched copies;
- the clock report (worst port register -24.7 ps at SS, the new
  ``saturated_q``, and +16.9 ps at FF), the cell report (52,339 placed
  cells, 3.6% SLVT) and the hold report (434 on scan hops, at most 1,116);
- the equivalence proof of the ECO's final netlist against the patched
  RTL (EQUIVALENT, certificate checked);
- ``make clock-budget``: ``cfg_clk`` may arrive 59.0 ps later and 36.0 ps
  earlier than ``clk`` at FF, against the published 58 and 35 ps.

Before and after
----------------

Before is release 1.2's four-lane layout with its recorded sign-off
figures (run 24), after is the ECO level. Chain lengths and the clock-port
budget are the project's own figures.

=====================================  ====================  ====================
figure                                 release 1.2           ECO 1
=====================================  ====================  ====================
cells from synthesis                   47,328                47,324
placed cells                           52,308                52,339
cell area                              8,679.5 um2           8,683.4 um2
setup, worst and total, SS             +48.5 ps, 0           +48.5 ps, 0
hold, worst, FF                        +5.7 ps               +5.7 ps
port skew (sign-off)                   23.0 ps               22.6 ps
clock-port budget at FF, later and     58.0 and 35.9 ps      59.0 and 36.0 ps
earlier
power, workload at TT                  71.46 mW              71.47 mW
static IR drop, worst rail             0.54%                 0.54%
wire length                            544,855 um            545,778 um
chain lengths 0 to 7                   1,330 1,330 1,330     1,332 1,330 1,331
                                       1,329 1,330 1,329     1,329 1,330 1,329
                                       1,329 1,329           1,329 1,330
=====================================  ====================  ====================

No figure of release 1.2 moved by more than 2 ps. The clock-port budget
rose by 1.0 ps, where the repair held the new read of bit 2 to the
published 58 ps and mended an old read-data bit beside it. Synthesis of
the patched RTL gives 4 cells fewer, since its netlist is only the
reference for the equivalence checks and its own restructuring is not
placed.

Size of the change
------------------

``[frozen]`` keeps ports, pins, pin order, outline, placement and clock
tree, and all pass:

====================  =====  ==========================================================
figure                value  reason
====================  =====  ==========================================================
cells added           31     22 gates and 4 scan flops of the cone, 5 hold cells
cells removed         0
cells resized         0
cells moved           0      every start cell was locked while the new ones were placed
nets rerouted         96     26 new nets, 52 existing nets that gained a load or a pin,
                             and the nets that the router moved beside them
====================  =====  ==========================================================

The 52 existing nets are the 24 overflow marks, 3 inputs of the round-up
gate, the pipeline's valid and stall copies (3), 5 nets of the clear
request's gate and data, FRAMING's reset, the 8 read-address bits, the old
read-data input of ``rdata_q[2]``, and the scan inputs and enables of the
four neighbours (8). The plan budgeted about 30; the OR of the 24 marks
alone takes 24. The new clock sinks joined four clock leaves, whose
wires were kept. Fill in the new cells' gaps changed: 134 fill cells
went, 17 changed their size and 142 came in, all in those gaps; sign-off
does not compare fill.

The new paths' worst slack on the flow's extraction, with sign-off's
constraints: setup +673.1 ps into the new flops and +716.0 ps from them at
SS, hold +18.1 ps into them and +47.0 ps from them at FF, and +38.7 ps of
hold into ``rdata_q[2]``.

Function and logic
------------------

The same whole run judged the patched RTL and the ECO's netlist:

- bench: the twelve runs of the ECO's design description pass, and
  gatesim passes them on the patched synthesis and on the ECO's final
  netlist from three random starts and from all ones;
- coverage: 812 of 812 lines and 331 of 333 branches (the two ``else``
  arms of ``dslash_array.sv`` that release 1.2 leaves too);
- mutants: 30 of 30 and 18 of 20 in control logic caught, with release
  1.2's two survivors (the input unit's own-slot enable, the link unit's
  first-word enable). No mutant of this draw fell in the new logic; the
  13 mutants made by hand there were all caught (run 27);
- equiv: 10,641 next states, 107 outputs and 1,346 macro inputs proved
  equal to the patched RTL's synthesis;
- rtl: against the patched RTL, 17 of 33,374 compare points rest on
  random cycles, lane products as in release 1.2, and the rest are
  proved.

Not checked
-----------

Sign-off's DRC judged 85 of the 425 windows in this run; run 29 draws
more.
