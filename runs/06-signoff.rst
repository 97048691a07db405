Signed-off layout
=================

The layout with the port-register re-hang from 6 ps (run 05), built by
``make final views backend-checks`` from commit 056307b, and judged by a
whole ``signoff run signoff/dslash_tile.toml --record`` at 31543e3 (no
layout input changed in between). The run's figures are in
``runs/signoff.csv`` and its verdict lines in
``runs/excerpts/06-signoff.txt``.

Verdict: SIGNOFF PASS, 28 checks passed in both modes at SS and FF; frozen,
antenna (the kit has no rules), rebuilt, levels, faults and record (first
recording) not applicable.

================================  =======================  ==============
figure                            run 06                   run 04
================================  =======================  ==============
setup slack, worst                +39.7 ps                 +34.2 ps
hold slack, worst (FF)            +6.8 ps                  +7.5 ps
power (workload, TT)              72.15 mW                 72.15 mW
wire length                       522,050 um               522,100 um
cell area                         9,011 um2                9,005 um2
placed cells (own count)          56,256                   56,248
port registers beyond 30 ps (SS)  2, worst +30.2 ps        8, worst +33.2
================================  =======================  ==============

Notes that the run printed and that limit what it shows:

- Paths that touch the SRAMs, and the SRAMs' power, rest on the kit's
  typical-only views and are estimates.
- rtl: 22 of 33,206 compare points (bits of the lanes' second multiplier
  stage) rest on 20,000 random cycles rather than a proof; equiv proves the
  final netlist equal to the synthesized one.
- drc ran the kit's deck on 85 of 425 windows; 85,676 markers lie in 13
  rules that stock blocks break too and are not judged.
- lvs traced metal and vias to the cells' pins, since the kit has no LVS
  deck; the SRAMs are black boxes by their LEF pins.
- ir: static, fed over the 8 M9 pin shapes of each rail, within 3%.

The project's own checks on this layout: scan shift through all eight
chains passed, the floorplan check passed, the cell report gives 56,256
cells with 1.5% SLVT, and the clock report fails on 2 port registers up to
30.2 ps after the mean at SS (``signoff/pending``).

Coverage: ``coverage/uncovered.txt`` of this run lists two branch arms,
``rtl/dslash_array.sv`` lines 94 and 124, the false arm of ``issue_valid``
(``issue_pos`` at 66 or more). The sequencer never drives a position past
65, so the arm is unreachable. Lines and branches stay above 90% with it,
so no exclusion is listed.

Rebuild from a clean checkout: ``make signoff`` in a fresh clone of commit
f3925ba, with an empty ``build/``, took 28.6 minutes. It gave SIGNOFF PASS
with 29 checks, among them record (every figure equal to
``runs/signoff.csv``), so the layout rebuilds exactly. The project's own
checks then passed (scan shift, four-state check, cell report, floorplan
check) except the clock report, which found the same 2 port registers at
up to 30.2 ps, so ``make signoff`` ends with an error, as it must while
that miss is open.
