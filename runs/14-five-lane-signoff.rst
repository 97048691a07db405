Five-lane derivative signed off at its RTL freeze
=================================================

Run 12 signed off the derivative's first layout once its figures were
recorded, so its ``record`` check compared nothing. This run rebuilt the
level from the frozen RTL (74db892) and the flow of commit 96af1d6 with
``make LEVEL=dslash_tile_l5 signoff``, which gave a final DEF equal byte
for byte to run 12's, and judged it with the bench of that commit, which
adds the three-slice streams of ``test=regs``
(``runs/excerpts/14-signoff.txt``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile_l5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure is equal to run 12's: setup +43.5 ps at SS, hold
+6.4 ps at FF, 79.02 mW, 60,067 synthesized cells, 12,230 um2 of cells on
45,502 um2. The project's own checks passed: the scan shift through all
eight chains (1,703 flops at most), the four-state check at five lanes,
the clock report (no port register beyond 30 ps of the mean, worst
-19.9 ps at SS and +13.5 ps at FF), the cell report (78,643 placed cells,
0.8% over the 78,000 planned, SLVT 3.9%) and the floorplan check (outline,
and none of lane 4's 2,499 cells outside its region).

Sign-off's notes: 59 of 42,317 compare points of the RTL check rest on
random cycles, among them lane 4's ``combined_re_q``; the DRC deck ran on
98 of the die's 486 windows; three mutants survive (run 11).
