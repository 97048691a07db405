Clock-tree stage trials
=======================

Run 19's leaf order cut the scan-hop buffers by 86%, but the functional
ones stayed and some hops crossed leaves again. Each idea below came from
the paths of runs 18 and 19 and was judged at the clock-tree stage by
``scripts/hold_origins.tcl`` on that stage's placement-estimated wires,
four lanes, one trial a change, before any was routed. Trials ran from
the stitch stage of release 1.1's flow in scratch copies of the working
tree; none of these layouts was committed.

Order of the stage
------------------

Trial A moves the port registers near the mean first, then orders the
chains, then repairs setup and hold once. Every other trial starts from A.

Trials at the clock-tree stage
------------------------------

======  ====================================================  ========  ========
trial   change                                                hold      on scan
                                                              buffers   hops
======  ====================================================  ========  ========
run 19  leaf order before the port-register moves, two        2,570     632
        hold repairs
A       port-register moves, then leaf order, one repair      1,409     375
B       A with the tree built without timing, bound 30 ps     2,172     500
C       B with a bound of 20 ps                               2,172     500
G       A with a bound of 20 ps, timing-driven                1,818     336
E       A with each macro on a buffer of its own, aimed       1,377     428
        45 ps ahead of the registers' mean at SS
H       E aimed 15 ps ahead, with the kit's hold cells        1,597     337
I       A with the kit's hold cells (HB1xp67 to HB4xp67)      1,063     338
F       E with the kit's hold cells                           978       353
======  ====================================================  ========  ========

- The tree's own skew on purpose serves hold here: without timing (B, C)
  the SRAM inputs alone took 781 buffers, and a tighter bound (G) gave
  more buffers, not fewer. The bound stays at 30 ps.
- The kit's hold cells, which the library list bars with the other weak
  cells, cut the count by a quarter (A to I, E to F). One HB1xp67
  (0.058 um2) stands for two or three BUFx2 on a path.
- The normalizer's count moved between 195 and 814 across trials whose
  changes do not touch it, for reasons not traced. A single stage's
  figure is therefore read with a spread of a few hundred buffers, and
  only changes that act on a known path are kept.

The repair's padding
--------------------

Two full passes with trial F's settings and the hold cells at every
stage (builds of the working tree) gave 2,769 hold
buffers at four lanes (798 on scan hops, ff hold +9.8 ps) and 3,091 at five
(1,274 on scan hops, ff hold +8.2 ps). In the four-lane one, hold repair
at global route found 20 failing ends and added 1,208 buffers, and the
ECO round found 4 and added 583. The repair pads ends that already meet
its margin. The router's repair has an option that mends the ends under
the margin and pads nothing else; ``tools/cts.mk`` passes it as
``HOLD_REPAIR_ARGS``. On that four-lane routed layout, the ECO round:

=========================  ============  ================
ECO round                  with padding  without padding
=========================  ============  ================
failing ends found         4             4
hold buffers added         583           4
hold at FF after (flow)    +9.8 ps       +3.6 ps
=========================  ============  ================

Full passes without padding, from the clock-tree stage to the final
extraction (flow figures):

==================================  =========  =========  =========  =========
pass                                P          Q          Q5         R
==================================  =========  =========  =========  =========
level                               four       four       five       four
no padding at                       route,     all three  all three  all three
                                    ECO
macros on buffers of their own      yes        yes        yes        no
hold buffers                        1,022      816        1,108      941
on scan hops                        379        362        554        345
SRAM inputs                         --         --         --         32
placed cells                        52,072     51,863     66,675     51,961
setup at SS                         +19.3 ps   +22.5 ps   +18.4 ps   +21.9 ps
hold at FF                          +3.7 ps    +3.2 ps    +3.3 ps    +3.1 ps
==================================  =========  =========  =========  =========

Pass Q's settings became the flow (run 21). Hold repair keeps its margins
(10 ps at the clock-tree stage, 5 at global route, 3 in the ECO round,
which run 21 raised to 6),
and the constraints keep 8 ps of hold uncertainty and 5% derates, so the
lower hold slack is the padding that is gone, not a margin. Release 1.1's
sign-off hold figures were within 2 ps of the flow's (runs 13 and 14).

Macro clocks
------------

Pass R is Q with the macros' clock pins hung on the nearest register-tree
net, as in release 1.1. SRAM-input buffers were 32 in R and 37 in run 21's
layout, so the buffers' lead over the registers gained nothing there; the
aim, from placement estimates, was missed by about 40 ps on two macros
(``u_bank2`` and ``u_link_stage`` in run 21). What the buffers do give is a clean clock at the macro pins, with the
driver beside the pin rather than up to 98 um away (R): 16 to 32 ps of slew
at the pins at SS and FF, against 23 to 111 ps in R. They stay for that.
R's total, 941 against 831 in run 21, differs mostly in the normalizer
(275 against 111), within the spread noted above.

Port-register skew stage
------------------------

Releases 1.0 and 1.1 moved port registers near the mean again after
routing. In passes Q and Q5 the routed layout had every port register
within 30 ps of its clock's mean before that stage ran: worst -24.0 ps at
four lanes and -25.0 ps at five, both at SS, +17.8 ps at FF at four lanes.
The stage is removed, and the ECO round now follows routing. The clock
report and sign-off's clock check still judge the final layout.
