ECO margin of 6 ps, and the clock-port budget
=============================================

Run 21's decision: the ECO round mends hold up to 6 ps on its extraction,
and runs whenever an end is under that (``flow/eco.tcl``). Both levels were
built again with ``make final views`` from the working tree after commit
3d17305 with that change and the specification's planned sizes (52,000
and 67,000 placed cells), which change no layout.

==============================  ============  ============
flow figures                    four lanes    five lanes
==============================  ============  ============
ends the ECO round found        202           98
hold buffers it added           109           98
hold buffers                    899           1,159
on scan hops                    377           580
placed cells                    51,946        66,726
setup at SS                     +22.5 ps      +18.4 ps
hold at FF                      +6.0 ps       +6.2 ps
==============================  ============  ============

The four-lane sign-off of this layout was stopped after its slack check
passed, because ``make clock-budget`` showed a loss that no check of
sign-off's covers. The top may leave skew between the ``clk`` and
``cfg_clk`` ports up to the hold slack of the paths between the domains:

======================================  ==========  ==========  ==========
hold at FF between the domains          release     four lanes  five lanes
                                        1.0 / 1.1   (run 22)    (run 22)
======================================  ==========  ==========  ==========
``clk`` to ``cfg_clk``                  +34.4 /     +31.2 ps    +23.3 ps
                                        +35.6 ps
``cfg_clk`` to ``clk``                  +22.6 /     +8.2 ps     +10.3 ps
                                        +25.9 ps
======================================  ==========  ==========  ==========

Release 1.0 and 1.1 left the top 22 to 35 ps each way only because hold
repair padded these paths. Without the padding, ``cfg_clk`` could come no
more than 8 ps before ``clk`` at the four-lane block.

Decision: ``flow/port_skew.tcl``, sourced by the clock-tree, routing and
ECO stages after the constraints, gives the paths between the two clocks
33 ps of hold uncertainty (sign-off's 8 ps and 25 ps for the top), so that
the repair keeps at least 25 ps each way. Sign-off's constraints are
unchanged. Run 23 is the flow with it at both levels.
