Integration notes
=================

These notes are for placing ``dslash_tile`` in the accelerator. The block
is flat, with six SRAM macros inside, and is closed at 1.0 GHz at SS
(0.63 V, 100 C) with 5% OCV. Ports and registers are in "YENISEI-DSLASH
tile interface".

Views
-----

``make views`` writes the hand-off set into ``build/views/``, from the
routed layout.

=========================  ===============================================
view                       contents
=========================  ===============================================
``dslash_tile.gds``        layout merged with the kit's cells
``dslash_tile.lef``        abstract: outline, pins, obstructions on M1 to
                           M9
``dslash_tile_ss.lib``     timing model at SS, written with SS alone loaded
``dslash_tile_ff.lib``     timing model at FF, written with FF alone loaded
``dslash_tile.v``          routed netlist
``dslash_tile.spef``       parasitics of the routed block
``dslash_tile_func.sdc``   functional constraints the block was closed to
``dslash_tile_shift.sdc``  scan shift constraints
=========================  ===============================================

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

Outline and pins
----------------

The block is 164.592 x 247.320 um, taller north to south. The input stream
(``s_axis_*``) is on the west edge south of the bank block, the result
stream and ``res_hold`` on the east edge, and the AXI4-Lite port, both
clocks, both resets and scan on the south edge. Signal pins are on M4 and
M5. Signals inside the block use M1 to M7. M8 and M9 carry only power, and
the block's VDD and VSS pins are its M9 straps.

Clocks
------

``clk`` (1.0 ns) and ``cfg_clk`` (2.0 ns) must come from one source, with
``cfg_clk`` rising on every other ``clk`` rising edge. Paths between them
are timed single-cycle at the 1 ns relation, so the two trees inside the
block are balanced to each other, and the two ports must arrive within the
skew that the top budgets for them. The insertion delays from the ports to
the registers, from the routed block's extraction (``make clock-report``):

=========  ======  =================  =================
clock      corner  mean (ps)          range (ps)
=========  ======  =================  =================
clk        SS      283.7              222.0 to 324.1
cfg_clk    SS      277.4              276.8 to 277.7
clk        FF      172.0              137.0 to 220.0
cfg_clk    FF      162.6              162.0 to 163.2
=========  ======  =================  =================

The SRAMs' clock pins hang on the register tree, not on a tree of their
own.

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

Budgets count from the mean clock arrival at the block's registers.
``res_hold`` and starvation are registered before they freeze the block,
and a result beat is never sent in the cycle after ``res_hold`` was high.

Resets
------

``rst_n`` must also reset the logic that sends the input stream and the
logic that takes the results, in the same ``clk`` cycle as the block. After
it both sides start over: the source from the first beat of a stream, the
sink with beat 0 of a result. A source that goes on with an abandoned
stream shows up as STATUS.FRAMING once that stream's last beat arrives.

Power
-----

The block is fed over its M9 straps. Static drop inside the block is held to
3% of the supply at the workload's activity with 6 mW for each bank and
4 mW for each staging macro. The top's own drop adds to it, so the top
must budget what is left.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``, all on the south edge. In
shift mode ``scan_en`` is high, both clocks run at 10 ns and the clock
gates pass the clock. Every chain holds 1,329 or 1,330 flops. The 50 cfg_clk flops
close one chain behind a lockup latch, so shift crosses from clk to cfg_clk
safely. The scan flops have only an inverted output, so a chain of odd
length inverts its data. ``build/stitch/chains.txt`` lists each chain.
