Four lanes signed off with pass Q's flow
========================================

Pass Q's settings of run 20 went into the flow (commits 7faa1d0 and
3d17305): the chains in clock-leaf order after the port-register moves, one
hold repair in the clock-tree stage, each macro on a clock buffer of its
own, the kit's hold cells, no padding of ends that meet the margin, and no
port-register skew stage. The four-lane level was built with ``make final
views`` from the working tree after commit 3d17305 and signed off with
``signoff run signoff/dslash_tile.toml --record``
(``runs/excerpts/21-signoff.txt``)::

    PASS  slack        36 of 36 items passed, 336 s
    PASS  clocks       16 of 16 items passed, 871 s
    SIGNOFF PASS dslash_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
four lanes                     run 09          this run
=============================  ==============  ==============
hold buffers                   8,160           831
on scan hops                   5,580           358
placed cells                   59,438          51,878
cell area                      9,293.2 um2     8,642.6 um2
wire length                    542,957 um      544,400 um
power, workload at TT          72.00 mW        71.41 mW
setup at SS (sign-off)         +37.8 ps        +33.0 ps
hold at FF (sign-off)          +9.3 ps         +0.2 ps
=============================  ==============  ==============

Every check passed, but sign-off's worst hold end, an SRAM input
(``u_input.low_q[110]`` to ``u_bank2.u_macro/wd_in[110]``), had 0.25 ps,
where the flow's own extraction had put the whole layout's worst end at
+2.8 ps. So sign-off reads such an end about 2.6 ps lower than the ECO
round does, and the ECO round's margin of 3 ps is too small to leave any
room at sign-off. The macro is one of the two whose clock buffer missed its
aim (run 20) and is clocked about 40 ps late at SS.

Decision: the ECO round mends hold up to 6 ps on its extraction, and runs
whenever an end is under that. On this layout 139 ends at FF lay between
2 and 6 ps. Run 22 is the flow with that margin at both levels.
