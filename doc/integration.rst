Integration notes
=================

These notes are for placing ``dslash_tile`` in the accelerator. The block
is flat, with six SRAM macros inside, and is closed at 1.0 GHz at SS
(0.63 V, 100 C) with 5% OCV. Ports and registers are in "YENISEI-DSLASH
tile interface". The five-lane derivative ``dslash_tile_l5`` has the same
ports, clocks, resets and port budgets, and the section "Five-lane
derivative" below gives what differs.

Views
-----

``make views`` writes the hand-off set into ``build/dslash_tile/views/``,
from the routed layout.

================================  ========================================
view                              contents
================================  ========================================
``dslash_tile.gds``               layout merged with the kit's cells
``dslash_tile.lef``               abstract: outline, pins, obstructions on
                                  M1 to M9
``dslash_tile_ss.lib``            timing model at SS, written with SS alone
                                  loaded
``dslash_tile_ff.lib``            timing model at FF, written with FF alone
                                  loaded
``dslash_tile_shift_ss.lib``      timing model of shift mode at SS
``dslash_tile_shift_ff.lib``      timing model of shift mode at FF
``dslash_tile.v``                 routed netlist
``dslash_tile.spef``              parasitics of the routed block
``dslash_tile_func.sdc``          functional constraints the block was
                                  closed to
``dslash_tile_shift.sdc``         scan shift constraints
================================  ========================================

The timing models are written from an SDC without the driving cell on the
clock ports, so that the clock-to-output arcs hold no driver of our own.
Paths that touch the SRAMs rest on the kit's typical-only SRAM views and
are estimates.

``make views`` ends only when every view has been read back by the tool
that will use it. The LEF is read beside the routed DEF, and its outline
must be the frozen die (164.592 x 247.320 um from the origin), every
signal pin must lie on M4 or M5 on its edge, and its supply pins must be
the layout's. Each Liberty model is timed as a cell in a small top with a
register on every data port, on ideal clocks, so that the model's own
clock tree delays come off its arcs. Every data port must have its arc to
its own clock, with setup and hold met at the port registers. Only
``scan_en`` (held low in func mode) and the 27 unread bits of
``cfg_wdata`` and ``cfg_wstrb`` may lack one. The netlist must link
against the kit's Liberty with no unknown cell, both SDC files must load
on it and give every port a delay, and the SPEF must hold every net but
those that have a driver and no load. The GDS must have the one top cell
whose outline (layer 235/0) equals the LEF's. ``make check-views-damaged``
runs each read-back on a copy of its view with one fault (a pin moved to
the wrong edge, a port without arcs, an unknown cell, a SPEF cut in half,
a port without its delay, an outline 1 um narrower) and passes only when
every one of them fails.

Shift-mode timing models
~~~~~~~~~~~~~~~~~~~~~~~~

The shift models let the top time scan shift through the block. They are
written from the shift constraints with ``scan_en`` left free instead of
held high, so that they keep the setup and hold of ``scan_en`` at the
flops. The kit's scan flops check their data pins whatever the scan enable
holds, so the shift models carry every functional arc as well, and they
differ from the functional ones by the ``scan_en`` arcs and the clock pins'
minimum period. Each is read back like the functional models, timed at
10 ns on both clocks. Every ``scan_in`` must have setup and hold on
``clk``, every ``scan_out`` a clock-to-output arc on the clock of its
chain's last flop (``cfg_clk`` for the chain that ends in the ``cfg_clk``
flops, from ``build/LEVEL/cts/chains.txt``), and ``scan_en`` its setup
and hold. Two more damaged copies in ``make check-views-damaged`` (a
``scan_in`` without arcs, and the ``cfg_clk`` chain's output launched on
``clk``) must fail. The figures at the block's clock pins, from run 38:

=========================  ===========  ===========  ===========  ===========
figure (ps)                4 lanes, SS  4 lanes, FF  5 lanes, SS  5 lanes, FF
=========================  ===========  ===========  ===========  ===========
``scan_in`` setup arc      -99.0        -74.3        -103.9       -91.1
``scan_in`` hold arc       218.5        140.1        249.4        158.7
``scan_out`` clock to      390.2 to     226.0 to     409.3 to     242.4 to
output                     493.5        286.6        489.4        276.6
worst hold at the port     77.7         32.6         72.3         30.8
registers
=========================  ===========  ===========  ===========  ===========

The arcs include the block's clock tree, so a top that times them on
ideal clocks must balance its tree to the block's insertion delays, as in
functional mode.

Outline and pins
----------------

The outline was fixed at RTL freeze and the floorplan check holds the die
to it. Every figure in these notes is from run 38 unless named otherwise.

=====================  ==================================================
item                   value
=====================  ==================================================
outline                164.592 x 247.320 um (40,707 um2), origin at the
                       south-west corner, die equal to the core
orientation            taller north to south
signal pins            324, besides ``VDD`` and ``VSS``
pins obstructed        M1 to M9 inside the outline, besides the pins
=====================  ==================================================

================  ==================================================  =====
edge              ports                                               layer
================  ==================================================  =====
west, south of    ``s_axis_tdata[127:0]``, ``s_axis_tuser[7:0]``,     M4
the bank block    ``s_axis_tlast``, ``s_axis_tvalid``,
                  ``s_axis_tready``
east              ``res_data[63:0]``, ``res_valid``, ``res_hold``     M4
south             the AXI4-Lite port (``cfg_*``), ``clk``,            M5
                  ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,
                  ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
================  ==================================================  =====

Signals inside the block use M1 to M7, and M8 and M9 carry only the supply
mesh, so the top should route no signal across the block.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the block's eight M9 straps each, 1.6 um wide at a
21.6 um pitch, running the full height. The abstract also shows the M1,
M2, M6 and M8 supply shapes that reach the die edge. The top must join
every M9 strap. Sign-off measured the static drop with the straps held
ideal, at the workload's activity, with 6 mW for each bank and 4 mW for
each staging macro assumed (the SRAM views have no power data):

=====  ================  ======  ===========================================
rail   drop              limit   worst point
=====  ================  ======  ===========================================
VDD    0.51% (3.57 mV)   3%      ``u_bank3`` (74.9, 118.8) um
VSS    0.49% (3.46 mV)   3%      a clock buffer at (113.0, 102.1) um
=====  ================  ======  ===========================================

The block takes at most 0.51% of the 3% of each rail, so the chip's grid
down to the M9 straps may drop up to 2.49%. The figures are estimates
because of the assumed macro power.

Clocks
------

``clk`` (1.0 ns) and ``cfg_clk`` (2.0 ns) must come from one source, with
``cfg_clk`` rising on every other ``clk`` rising edge. Paths between them
are timed single-cycle at the 1 ns relation, so the two trees inside the
block are balanced to each other. The insertion delays from the ports to
the registers, on the routed extraction (``make clock-report``):

=========  ======  =========  ================
clock      corner  mean (ps)  range (ps)
=========  ======  =========  ================
clk        SS      290.7      228.1 to 315.3
cfg_clk    SS      296.7      295.8 to 297.9
clk        FF      178.1      145.0 to 196.8
cfg_clk    FF      173.8      173.1 to 174.7
=========  ======  =========  ================

The skew between the two clock ports that the top may leave follows from
the slack of the paths between the domains (``make clock-budget``). Hold
at FF binds in both directions:

================================  ========================================
``cfg_clk`` against ``clk``       bound
================================  ========================================
later by at most                  58 ps (hold from ``clk`` to ``cfg_clk``,
                                  +75.0 ps at FF)
earlier by at most                35 ps (hold from ``cfg_clk`` to ``clk``,
                                  +35.7 ps at FF)
================================  ========================================

Both bounds already include the block's own 8 ps of hold uncertainty. The
layout stages repair the paths between the two clocks to these published
bounds (``flow/port_skew.tcl``, from the level's ``clock_budget``), and
``make clock-budget`` fails below them. From release 1.4 each SRAM's clock
pin sits on the nearest leaf of the register tree, with no buffer of its
own. The macros' clocks arrive at 228 to 310 ps at SS against the
registers' mean of 291 ps (``make clock-report`` lists each). Every port
register is within 30 ps of its clock's mean arrival (worst +24.7 ps at
SS and +18.2 ps at FF), which the port budgets below rely on.

Port budgets
------------

==============================  ==========  ===========  ========
port                            input (ps)  output (ps)  clock
==============================  ==========  ===========  ========
``s_axis_*``                    450         --           clk
``s_axis_tready``               --          450          clk
``res_hold``                    500         --           clk
``res_data``, ``res_valid``     --          400          clk
``cfg_*``, ``cfg_rst_n``        1000        1000         cfg_clk
``rst_n``, scan                 500         500          clk
==============================  ==========  ===========  ========

Budgets count from the mean clock arrival at the block's registers, and the
top owns the rest of each period. The minimum delay is 0 on every port.
``res_hold`` and starvation are registered before they freeze the block,
and a result beat is never sent in the cycle after ``res_hold`` was high.

Resets
------

Both resets are synchronous and active low, each sampled by its own clock,
and must be held low over at least one rising edge of that clock.

- At power-up and after shift mode, both resets must be applied, in any
  order, before the block is used.
- ``rst_n`` must also reset the logic that sends the input stream and the
  logic that takes the results, in the same ``clk`` cycle as the block.
  After it both sides start over: the source from the first beat of a
  stream, the sink with beat 0 of a result. A source that goes on with an
  abandoned stream shows up as STATUS.FRAMING once that stream's last beat
  arrives.
- ``cfg_rst_n`` drops pending AXI4-Lite transfers and sets SLICES back to 1.
  A stream samples SLICES with its first beat, so SLICES should be written
  after ``cfg_rst_n`` is released and before the stream starts.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, all on the south
edge. In shift mode ``scan_en`` is high, both clocks run at 10 ns and the
clock gates pass the clock.

=====  ======  ===============================================================
chain  flops   contents
=====  ======  ===============================================================
0      1,330   clk, then the 50 ``cfg_clk`` flops behind the lockup latch
               ``scan_lockup_0``
1      1,330   clk
2      1,330   clk
3      1,329   clk
4      1,330   clk
5      1,329   clk
6      1,329   clk
7      1,329   clk
=====  ======  ===============================================================

The lockup latch is open while ``clk`` is low, so shift crosses from
``clk`` to ``cfg_clk`` safely. The scan flops have only an inverted output,
so a chain of odd length inverts its data. Inside a chain the flops come
leaf by leaf of the clock tree, so that most hops join two flops on one
clock net. Of the 10,628 hops between flops, 853 cross from one leaf to
another.
``build/dslash_tile/cts/chains.txt`` lists each chain in order.

Power
-----

The workload run (``test=workload``, 5 slices, 160 sites, 11.6 us) gives
71.24 mW at TT in sign-off's power check, 828 nJ for the run (run 38):

=====================  ========
part                   mW
=====================  ========
SRAM macros            49.10
combinational logic    11.71
registers              6.86
clock tree             3.58
=====================  ========

Leakage is 0.85 mW of the total. The SRAM figure comes from the SRAM views
and the assumed 6 and 4 mW a macro, and is an estimate.

Spare cells
-----------

From release 1.4 both levels carry groups of spare cells for later
metal-only fixes ("Spare cells" in the specification): 58 groups at four
lanes and 74 at five, each 13 cells in one row stretch of 6.26 um. They
lie on a grid over the whole core, with four more groups in the south
band, and where a grid point fell on the bank block they stand in the
spine and along the staging macros' east edge. No logic cell is farther
than 20 um from a group. ``build/LEVEL/place/spares.txt`` lists every
spare cell with its place, and ``doc/images/spares.png`` shows
the four-lane groups in red.

The spares change no port, pin or view. Their inputs sit on a tie-low
cell of their own group and their outputs are open, so the timing models,
the scan chains and the clock trees do not see them. In the netlist and
the SPEF they are ordinary cells named ``spare_*``, and their tie nets
``spare_*_low``. The netlist read-back counts their open outputs among
the drivers without parasitics. They add leakage, and about 1.4% to the
placed cells.

Five-lane derivative
--------------------

``dslash_tile_l5`` is built from the same RTL with five lanes, and takes
``make LEVEL=dslash_tile_l5 views`` for the same set of views, in
``build/dslash_tile_l5/views/``. Its ports, clocks, modes, resets, port
budgets and register map equal the four-lane block's, so the sections
above hold for it but where this section gives another figure. Its
outline was frozen at commit 74db892, and it is built from the same RTL
as the four-lane block (commit 1a8e84e). Every figure here is from run
38 unless named otherwise.

===============================  ======================  ======================
item                             ``dslash_tile``         ``dslash_tile_l5``
===============================  ======================  ======================
lanes                            4                       5
site period (cycles)             66                      52 and 53, five sites
                                                         in 264
site periods (lane-cycles a      264                     263.91 to 264.00
site)
throughput, five-slice workload  285.30                  289.78
stream (lane-cycles a site)
sites a microsecond at 1 GHz,    14.02                   17.25
five-slice workload stream
latency, last input beat to      67                      61
first result beat (cycles)
outline (um)                     164.592 x 247.320       174.096 x 261.360
die area (um2)                   40,707                  45,502
placed cells, spares included    53,617                  68,628
power, workload at TT            71.24 mW                78.25 mW
energy a site, workload          5.17 nJ                 4.65 nJ
===============================  ======================  ======================

The throughput counts each stream from its first beat to the end of its
drain, stalls left out. The preamble, the lead-in and the drain add 852
cycles to every stream at four lanes, and 825 or 826 at five, since the
next stream's beats are taken only after the drain. Over a stream of T
slices the throughput is 264 + 106.5 / T lane-cycles a site at four
lanes, so every stream misses the required 264. The site periods alone
take 264 lane-cycles a site at four lanes. At five lanes they take 264.00
for any multiple of five sites, and a little less for other counts,
because the 52-cycle period comes first in each group of five (263.91 at
one slice, 32 sites).

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 9.504 um wider and 14.040 um taller than the four-lane
block's, so the derivative does not fit a four-lane slot and needs slots
of its own. It was fixed at the derivative's RTL freeze, and the
floorplan check holds the die to it. The pins keep the four-lane block's
edges and layers, and their positions follow the derivative's own
floorplan. Positions run from the south-west corner, along the edge.

================  =========================================  =====  ===================
edge              ports                                      layer  position (um)
================  =========================================  =====  ===================
west              ``s_axis_tvalid``, ``s_axis_tready``       M4     16.9, 17.0
west              ``s_axis_tdata``, ``s_axis_tuser``,        M4     76.0 to 89.1
                  ``s_axis_tlast``
east              ``res_data[63:0]``                         M4     32.6 to 89.0
east              ``res_valid``                              M4     96.8
east              ``res_hold``                               M4     123.4
south             the AXI4-Lite port (``cfg_*``)             M5     0.8 to 172.5
south             ``rst_n``, ``clk``, ``cfg_rst_n``,         M5     67.9, 106.0, 110.2,
                  ``cfg_clk``, ``scan_en``                          110.3, 110.4
south             ``scan_out[7:0]``                          M5     88.7 to 97.1
south             ``scan_in[7:0]``                           M5     172.6 to 173.3
================  =========================================  =====  ===================

The supply straps are as at four lanes, eight of each rail on M9, 1.6 um
wide at a 21.6 um pitch, and M8 and M9 carry no signal.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

=====  ================  ======  ===========================================
rail   drop              limit   worst point
=====  ================  ======  ===========================================
VDD    0.53% (3.73 mV)   3%      a clock buffer at (113.0, 166.6) um
VSS    0.95% (6.64 mV)   3%      the input register
                                 ``u_input.data_q[109]`` at the west
                                 edge, (2.6, 89.1) um
=====  ================  ======  ===========================================

The chip's grid down to the M9 straps may drop up to 2.05% on VSS. The
figures rest on the same assumed SRAM power as at four lanes.

Clocks
~~~~~~

Insertion delays from the ports to the registers (``make
LEVEL=dslash_tile_l5 clock-report``):

=========  ======  =========  ================
clock      corner  mean (ps)  range (ps)
=========  ======  =========  ================
clk        SS      313.8      239.3 to 347.6
cfg_clk    SS      321.5      320.4 to 323.5
clk        FF      194.5      154.3 to 218.8
cfg_clk    FF      187.8      186.8 to 189.7
=========  ======  =========  ================

Every port register is within 30 ps of its clock's mean arrival (worst
-25.9 ps at SS and -15.0 ps at FF, sign-off's port skew 24.0 ps). The
macros' clocks arrive at 239 to 330 ps at SS against the registers' mean
of 314 ps. The skew that the top may leave between the clock ports
(``make LEVEL=dslash_tile_l5 clock-budget`` on the same layout):

================================  ========================================
``cfg_clk`` against ``clk``       bound
================================  ========================================
later by at most                  56 ps (hold from ``clk`` to ``cfg_clk``,
                                  +79.9 ps at FF)
earlier by at most                39 ps (hold from ``cfg_clk`` to ``clk``,
                                  +39.5 ps at FF)
================================  ========================================

Scan
~~~~

Eight chains, with the ``cfg_clk`` flops at the end of chain 2 rather than
chain 0:

=====  ======  ===============================================================
chain  flops   contents
=====  ======  ===============================================================
0      1,703   clk
1      1,702   clk
2      1,703   clk, then the 50 ``cfg_clk`` flops behind the lockup latch
               ``scan_lockup_2``
3      1,702   clk
4      1,703   clk
5      1,702   clk
6      1,703   clk
7      1,703   clk
=====  ======  ===============================================================

As at four lanes the flops come leaf by leaf: 1,326 of the 13,613 hops
between flops cross from one leaf to another.
``build/dslash_tile_l5/cts/chains.txt`` lists each chain in order.

Power
~~~~~

The workload run (``test=workload``, 5 slices, 160 sites, 9.50 us) gives
78.25 mW at TT, 743.3 nJ for the run (run 38):

=====================  ========
part                   mW
=====================  ========
SRAM macros            49.18
combinational logic    15.22
registers              9.12
clock tree             4.73
=====================  ========

Leakage is 0.89 mW of the total. The derivative spends 10% more power than
the four-lane block on the same workload and finishes it in 18% less
time.

ECO 1
-----

The block with ECO 1, ``dslash_tile_eco1``, is ``dslash_tile`` with STATUS
bit 2, SATURATED (see the interface note). From release 1.4 it is made on
the base revision's routed four-lane database, spares included, and
replaces ``dslash_tile`` in a four-lane slot without any change at the
top. ``make LEVEL=dslash_tile_eco1 views`` writes its views into
``build/dslash_tile_eco1/views/``, and ``make compare-views`` compares
them with the four-lane block's (output in
``build/dslash_tile_eco1/views/compare.txt``). The figures below are from
run 38.

- The LEF keeps every one of the 326 pins in name, direction, layer and
  shape, and the outline. Only the obstructions under the rerouted nets
  differ (17,943 rectangles before, 17,924 after).
- Software reads bit 2 of STATUS (0x08) and clears it by writing 1 there.
  The bit reads 0 in release 1.2 and at five lanes.
- Of the 1,192 tables of the functional SS model, 84 moved by more than
  0.5 ps, and 77 of the FF model's. The largest are the hold arcs of
  ``cfg_araddr`` at ``cfg_clk`` (up to +138.7 ps at SS, +74.7 ps at FF),
  since the new decode of the STATUS address is a short path into
  ``rdata_q[2]``. The block holds them against the port budget's minimum
  input delay of 0, and sign-off times them at both corners. The shift
  models move the same way.
- The clock-port budget is the four-lane block's: ``cfg_clk`` may reach
  the block up to 58 ps later and 35 ps earlier than ``clk`` at FF (71.8
  and 35.9 ps measured by ``make clock-budget``).
- ECO 1 adds 32 cells, which gives 53,649 placed cells. No spare cell is
  used or moved.
- Two chains change length: chain 0 gains three flops (1,333) and chain 1
  one (1,331), so both change their inversion. The ``cfg_clk`` flop of
  ECO 1 stands in chain 0's tail behind the lockup latch.
  ``build/dslash_tile_eco1/eco1_edit/chains.txt`` lists each chain in
  order.

ECO 2
-----

The block with ECO 2, ``dslash_tile_eco2``, is ``dslash_tile_eco1`` with
SLICES bit 8, PERIODIC (see the interface note). It is made in the metal
masks alone on the ECO 1 level's final database and replaces
``dslash_tile_eco1`` in a four-lane slot without any change at the top.
``make LEVEL=dslash_tile_eco2 views`` writes its views into
``build/dslash_tile_eco2/views/``, and ``make compare-views`` compares them
with the ECO 1 level's (``build/dslash_tile_eco2/views/compare.txt``). The
figures below are from run 38.

- Nothing changes at the pins. The LEF keeps all 326 pins in name,
  direction, layer and shape, and the outline. Only the obstructions under
  the rerouted nets differ (17,924 rectangles before, 17,953 after).
- Every cell, fill included, keeps its master and place. The GDS differs
  from the ECO 1 level's in M1 to M5 and V1 to V4 alone. V0, M6 to M9 and
  V5 to V9 are unchanged.
- Software sets bit 8 of SLICES (0x04) with byte 1's strobe to run the next
  stream with a periodic time boundary, and reads it back. Blocks without
  ECO 2 read 0 there and ignore the write.
- ``cfg_wdata[8]`` and ``cfg_wstrb[1]`` now have a register behind them,
  so the Liberty views gain their setup and hold arcs at ``cfg_clk``
  (eight tables a view). Of the other 1,192 tables of the functional SS
  model, 97 moved by more than 0.5 ps, and 88 of the FF model's. The
  largest are the setup arcs of ``cfg_awaddr`` (up to +82.6 ps at SS and
  +36.4 ps at FF), and those of ``cfg_araddr`` move by up to +23.8 ps,
  because the address bits gained the new decodes' loads. Every arc stays
  within the port budget of the interface note.
- The clock-port budget is the four-lane block's: ``cfg_clk`` may reach
  the block up to 58 ps later and 35 ps earlier than ``clk`` at FF (72.7
  and 36.0 ps measured by ``make clock-budget``).
- 24 spare cells in nine groups are taken (listed in
  ``build/dslash_tile_eco2/eco2/taken_spares.txt``). The other 730 keep
  their tie cells and ``dont_touch`` and stay free for later fixes.
- Only chain 0 changes length. It gains both new flops (1,335), so its
  inversion is unchanged, and PERIODIC stands in its ``cfg_clk`` tail
  behind the lockup latch. ``build/dslash_tile_eco2/eco2/chains.txt``
  lists each chain in order.
