Release 1.0 signed off again after the lane-count parameter
===========================================================

The lane-count parameter (run 11) and the flow by level (run 12) touched
every RTL unit and every flow script, so the four-lane level was rebuilt
and signed off again with ``make signoff`` at commit 079e23d, on a machine
shared with the five-lane flow.

The synthesized netlist equals release 1.0's byte for byte
(``make compare-release``), and the flow, which repeats exactly at a fixed
thread count, gave a final DEF equal to that of a layout rebuilt from
commit 2db748d, whose RTL and flow are release 1.0's (the commits after the
release changed only documents, run records and the DRC window tally).
``signoff run signoff/dslash_tile.toml`` then gave
(``runs/excerpts/13-signoff.txt``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure is equal to run 09's: setup +37.8 ps at SS, hold
+9.3 ps at FF, 72.00 mW, 47,328 synthesized cells, 9,293.2 um2 of cells.
The project's own checks passed on the same layout: the scan shift through
all eight chains, the four-state check, the clock report (no port register
beyond 30 ps of the mean, worst +16.4 ps at SS and -12.1 ps at FF), the
cell report (59,438 placed cells against the 60,000 that the
specification now plans) and the floorplan check.

A first ``make signoff`` at commit 18970a1 gave the same figures, but its
routing check ended when the machine ran out of memory (``openroad exited
with -9``, with the kernel's out-of-memory kill on record) while two other
layouts were being built. The check passed alone on the same layout
(``--only routing``, 5 of 5 items), and the whole run above repeats it.
