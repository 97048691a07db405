First whole sign-off
====================

The routed design after the floorplan fix of run 03 (commit 270b867), built
by ``make final views backend-checks`` and judged by ``signoff run
signoff/dslash_tile.toml`` in both modes at SS and FF.

Layout
   Detailed routing ended with no violation. Global routing left 40 gcell
   edges over the adjusted capacity, none short of physical tracks. The
   ECO stage found hold at FF 2.2 ps short on the routed database
   (``before.rpt``: worst -2.2 ps, total -3.8 ps) and repaired it.

================================  ==============================
figure (sign-off's extraction)    value
================================  ==============================
setup slack, worst of all modes   +34.2 ps
hold slack, worst of all modes    +7.5 ps
power (workload, TT)              72.15 mW
wire length                       522,100 um
cell area (no fill, tap, decap)   9,005 um2
synthesized cells                 45,251
placed cells (own count)          56,248, SLVT 1.5%
================================  ==============================

Verdict: SIGNOFF FAIL with 27 checks passed. Two failed:

- ``structure``: 27 unread inputs not listed, the upper bits of
  ``cfg_wdata`` and ``cfg_wstrb``, which no register takes. They are now
  listed under ``[[allow]]`` with that reason.
- ``record``: ``runs/signoff.csv`` had no row yet.

Everything else passed, among them gatesim (24 runs on both netlists),
equiv, rtl (15 of 33,206 compare points rest on 20,000 random cycles),
crossings, slack, clocks, electrical, routing, drc (13 stock-block rules
not judged), lvs (metal and vias traced to the cells' pins, as the kit has
no deck), grid, power and ir.

The project's own checks on the same layout: the scan shift passed through
all eight chains, the floorplan check passed after it learned to follow
``scan_en`` through clock inverters, and the clock report found 8 port
registers beyond 30 ps of the mean arrival at SS (worst +33.2 ps,
``u_sched.owed_copy[12]``); see run 05.
