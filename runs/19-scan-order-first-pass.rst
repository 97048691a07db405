Scan chains in clock-leaf order, first pass
===========================================

The first attempt at the cause that run 18 found, at four lanes. Once the
clock trees stand, ``flow/restitch.tcl`` (sourced by ``flow/cts.tcl``) puts
each chain in leaf order. The chains keep their scan ports, their members
(the stitch stage's eight strips) and the cfg_clk flops at the end behind
the lockup latch. The flops of one chain are grouped by the net on their
clock pin, and a group comes where the stitch stage's serpentine first
reached one of its flops; inside a group the flops keep that order. The
lockup latch takes its clock from the leaf of the flop before it. Buffers
that served only old hops are removed, and ``repair_design`` buffers the
new long hops. The chain files now come from the clock-tree stage
(``build/LEVEL/cts/chains.txt`` and ``chain_lengths.hex``).

In this pass the order was made right after the tree, before the cfg_clk
balance and before the port registers were moved near the mean. The rest
of the flow was release 1.1's: two hold repairs in the clock-tree stage,
one at global route and the ECO round, and the port-register skew stage.

Result (layout built from the working tree after commit 153ca3e, not
committed; flow figures from ``flow/finish.tcl``):

===============================  ==============  ===========
four lanes                       release 1.1     this pass
===============================  ==============  ===========
hops between leaves              --              838
hold buffers on scan hops        5,580           757
hold buffers                     8,160           3,319
placed cells                     59,438          54,312
setup at SS (flow)               +28.1 ps        +34.2 ps
hold at FF (flow)                +9.3 ps         +9.9 ps
===============================  ==============  ===========

Scan-hop buffers fell by 86%, past the 80% aim. What was left showed two
more causes:

- Port registers moved to another leaf after the order was made: the
  clock-tree stage moved 25 registers and clock gates near the mean, and
  the skew stage moved more after routing, so their hops crossed leaves
  again (``u_sched.hold_copy[6]`` carried five buffers).
- The functional buffers hardly fell (2,562 against 2,580 before). At the
  clock-tree stage the second hold repair found 87 failing ends and put in
  1,053 buffers, so the repair pads ends that already meet its margin.
  Run 20 follows this.

The macros' clock pins hung on the nearest register-tree net: on this
layout ``u_bank0.u_macro/clk`` saw 57 ps of wire delay and 130 ps of slew
at FF, and the macro was clocked 70 ps after the registers that feed it.
