Base revision: first layouts and the macro clocks
=================================================

Both levels were laid out again from their unchanged netlists with the
spare groups (``flow/spares.tcl``), the clock-port repair set to the
published budget (``flow/port_skew.tcl``) and the place stage's new
constraint check. The run also decided the SRAM clock buffers of release
1.2: made to reach their aim, or removed. Figures are the flow's own,
from the final files of each layout and the project's reports.

Spares
------

The place stage put 58 groups (754 cells) at four lanes and 74 (962) at
five. The farthest group stands 27.7 um (four lanes) and 31.6 um (five)
from its grid point, which fell on the bank block. The constraint check
accepted 116 and 148 spare pins and refused none. The floorplan check of
the placed and the final DEF gives the largest distance from a logic cell
to a group as 19.3 um at four lanes and 18.0 um at five, every spare input
tied, every output open, and all 754 and 962 cells where the place stage
put them.

Six columns of the five-lane core stand 29.0 um apart, over the 28.3 um
pitch that the distance rule asks for, so that level's grid is 7 x 10 and
carries 74 groups, not the 64 that the plan estimated. A 6 x 10 grid on
the same placement reached 19.5 um.

The first sign-off of the four-lane layout stopped reading the netlist
(``Cannot add cell spare_0_tie``), because each tie net had its tie cell's
name, and reported the 58 tie nets without parasitics for the same cause.
The tie nets are now ``spare_G_low``, and the layouts were made again.

SRAM clock buffers
------------------

Release 1.2 gave each macro a BUFx12 beside its clock pin, aimed at SS
from placement estimates 45 ps ahead of the registers' mean among the
leaf nets. At FF its macros came 16 ps after to 25 ps ahead of the mean.
Two choices were run from the same four-lane placement:

- A: the buffer tries, once the tree is globally routed, every net of the
  ungated tree that arrives 10 ps or more before the aim, trunk nets
  included, with the buffer beside the net's driver, and keeps the trial
  nearest the aim at FF (twelve trials a macro, rerouted each time).
- B: no buffer; each macro's clock pin joins the nearest leaf net.

==========================================  ===========  ===========  ===========
four lanes                                  release 1.2  A            B
==========================================  ===========  ===========  ===========
macros ahead of the registers' mean, FF     -16 to +25   -8 to +51    -37 to +32
macros within 10 ps of the 45 ps aim, FF    --           1 of 6       --
hold buffers at SRAM inputs                 57           867          99
hold buffers                                1,269        2,283        1,390
setup, SS (ps)                              +41.6        +50.3        +6.3
==========================================  ===========  ===========  ===========

In A the only nets early enough stand in the middle of the logic, so a
buffer beside one drives 80 to 150 um of wire to the north macros, and
four macros stayed 27 to 52 ps short of the aim. The clock-tree stage's
hold repair saw those long wires slower on placement estimates than they
came out routed, and padded the SRAM inputs: a write-data pin of
``u_bank0`` had 5 hold buffers and 215 ps of hold slack at the end.

A probe of a third way, a branch of its own from the clk port (root
buffer, repeaters every 50 um to a hub amid the six clock pins, a buffer
at each pin), was stopped at the clock-tree stage: with no delay added its
macros arrived at 176 ps at FF against an aim of 111 ps, since each of its
seven BUFx12 stages took 20 to 30 ps. The port lies 160 um from the
macros' pins, and the register tree reaches its mean in fewer stages than
such a branch needs.

Neither A nor the probe reached the aim, and A more than doubled the hold
buffers, so the buffers are removed (B). B's setup at SS stands at
+6.3 ps in the flow, on the path from ``rst_n`` to the projector's clock
gate behind a hold buffer that the ECO round put on ``rst_n``; sign-off
times it (run 32).

At five lanes B gives 512 hold buffers at SRAM inputs, against 36 in
release 1.2, with the macros 16 to 28 ps after the registers' mean at FF.
Those inputs are padded far past need as at four lanes (``u_bank0``
write data, 5 hold buffers and 124 ps of hold slack), which the clock-tree
stage's repair does on its own estimate (94 ps of slack there already).
This stays open.

Checks that failed
------------------

- The hold report stopped at five lanes on a hold cell in front of
  ``scan_out[0]``, whose worst min path ends at the output port, because
  it took the port for an SRAM input. It now sorts such buffers as
  ``output port``.
- The ECO 1 script stopped on the new four-lane base (run 33) before this
  record's layouts were final.
