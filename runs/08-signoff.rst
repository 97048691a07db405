Signed-off layout with the exponent limits
==========================================

The layout of run 07 with the ECO stage's slew repair (commit c7847b0),
rebuilt from the ECO stage by ``make all`` and judged by a whole ``signoff
run signoff/dslash_tile.toml --record`` at the same commit. The run's
figures are in ``runs/signoff.csv`` and its verdict lines in
``runs/excerpts/08-signoff.txt``.

ECO
---

With ``scan_en`` freed, the router's extraction found 59 pins over 320 ps,
the 22 scan-enable pins that sign-off had named (up to 352 ps here, 332 ps
in sign-off) and inputs of the banks' write data. ``repair_design`` added
33 buffers. The new buffers on the write-data nets cost 1.4 ps of hold at
``u_bank1.u_macro/wd_in[142]``, which the hold repair then mended with 395
buffers and 123 resized cells. Detailed routing ended with no violation.

Result
------

Verdict: SIGNOFF PASS, 28 checks passed in both modes at SS and FF; frozen,
antenna (the kit has no rules), rebuilt, levels, faults and record (figures
written, not compared) not applicable.

================================  ==================  ==================
figure                            run 08              run 07
================================  ==================  ==================
setup slack, worst                +43.1 ps            +43.1 ps
hold slack, worst (FF)            +9.4 ps             +6.5 ps
slew over 320 ps (SS)             0                   22 pins, 332 ps
power (workload, TT)              71.80 mW            71.78 mW
static IR drop, worst rail        1.48% (VSS)         --
wire length                       545,110 um          544,820 um
cell area                         9,204 um2           9,169 um2
placed cells (own count)          58,564              58,136
port registers beyond 30 ps (SS)  0, worst -24.3 ps   0, worst -24.3 ps
================================  ==================  ==================

Notes that the run printed and that limit what it shows:

- Paths that touch the SRAMs, and the SRAMs' power, rest on the kit's
  typical-only views and are estimates.
- rtl: 19 of 33,362 compare points rest on 20,000 random cycles rather
  than a proof.
- mutants: two survivors remain, both listed since run 04 as changing no
  output under any allowed input. The zero-test survivor of run 07 is
  killed.
- drc ran the kit's deck on 85 of 425 windows; 87,306 markers lie in 13
  rules that stock blocks break too and are not judged.
- lvs traced metal and vias to the cells' pins, since the kit has no LVS
  deck; the SRAMs are black boxes by their LEF pins.

The project's own checks on this layout all passed: scan shift through all
eight chains, the four-state check, the floorplan check, the cell report
(58,564 cells, 2.9% SLVT) and the clock report (no port register beyond
30 ps at SS or FF), so ``signoff/pending`` is empty and has been removed.

Rebuild from a clean checkout: ``make signoff`` in a fresh clone of commit
408cd38, with an empty ``build/``, took 27 minutes. Synthesis and the ECO
gave the same counts (47,334 cells; 59 slew pins, 428 cells added), and
sign-off gave SIGNOFF PASS with 28 checks, among them record (every figure
equal to ``runs/signoff.csv``; lock was not applicable outside the
project's home). The project's own checks then passed, and ``make
signoff`` exited 0. ``make ci`` in another fresh clone with an empty
``HOME`` (``.ci/run``) passed in 9.6 minutes.
