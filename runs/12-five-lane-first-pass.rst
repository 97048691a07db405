Five-lane derivative, first pass
================================

The first layout of level ``dslash_tile_l5``: the tile built with
``DSLASH_LANES=5``, from one set of flow scripts with the four-lane level.
The layout is that of commit f5b050d, built by ``make
LEVEL=dslash_tile_l5 final`` and judged by ``signoff run
signoff/dslash_tile_l5.toml`` in both modes at SS, TT and FF.

Four-lane level
---------------

Since the flow now builds each level into ``build/LEVEL``, we rebuilt the
four-lane level with ``make final`` and compared it with release 1.0 built
from the same RTL. The synthesized netlist was byte for byte the same
(sha256 e886e10c), and so were the DEF of every stage from the floorplan
to ``final``, the final netlist and the timing summary (SS setup +28.1 ps,
FF hold +9.3 ps). The two GDS files differ only in their date stamps. The
five-lane RTL, once merged, left the four-lane netlist unchanged too.

Outline
-------

``make LEVEL=dslash_tile_l5 outline`` derives the outline as the
specification's Outline paragraph does for four lanes.

=====================================  ====================
quantity                               value
=====================================  ====================
synthesized cells                      60,073 (13,621 flops)
cells, flops at their scan twin        10,464 um2
six macros                             13,981 um2
core at 54%                            45,268 um2
3:2 before rounding                    173.72 x 260.58 um
on the site and row grid               174.096 x 261.360 um
utilization on the outline             53.7%
=====================================  ====================

The width is rounded up to the 0.432 um site, and the height, 1.5 times
that width, up to the 0.54 um row. The same steps give the four-lane
164.592 x 247.320 um from its 7,898 um2 at freeze. The architecture's
estimate was about 174 x 261 um. The first five-lane RTL (e8a3b26, 10,473
um2) gave the same figures. The outline was frozen with the derivative's
RTL at 74db892.

Floorplan and lane 4
--------------------

Macros, pins and the power grid follow the four-lane rules on the larger
outline: the banks as a 2x2 block at the north end of the west side with
the 25 um spine, the staging macros east of them, the input stream on the
west edge, results and hold on the east edge and the rest on the south
edge. The floorplan check passes on the placed layout and fails on a wrong
outline (``runs/excerpts/12-floorplan-check.txt``)::

    FAIL die 164.592 x 247.320 um, core 164.592 x 247.320 um, frozen outline 174.096 x 261.360 um

A first placement without guidance put the normalizer by the ``res_``
pins, 98 to 170 um east and 23 to 88 um north, and spread lane 4's
registers from 14 to 144 um north. Lane 4's registers are now held to a
region of 50 x 50 um on the east edge (122 to 172 um east, 90 to 140 um
north), between the normalizer and the link unit that sends the lane its
clover entries. The region guides the placer but fences nothing else out.

===================================  ==================  ==========================================
placement (SS, ideal clocks)         worst setup slack   worst path ends at
===================================  ==================  ==========================================
RTL e8a3b26, no region               -2.6 ps             ``u_gather.bank_addr_q[7]``
RTL e8a3b26, lane 4 region           +36.7 ps            ``u_normalize.value_q[158]``, from lane 4
merged RTL, lane 4 region            +58.3 ps            ``u_normalize.value_q[278]``, from lane 4
===================================  ==================  ==========================================

The worst placed path of each group, from ``make LEVEL=dslash_tile_l5
placed-paths`` (``runs/excerpts/12-placed-paths.txt``):

==================================  ===========
group                               slack (ps)
==================================  ===========
lane 4 accumulate loop              +83.2
lane 4 into the normalizer          +58.3
normalizer sum and rounding         +71.4
lanes 0 to 3 into the normalizer    +144.9
link unit into the lanes            +119.5
broadcast V into the lanes          +182.3
broadcast W into lane 4             +204.1
==================================  ===========

Lane 4's worst loop path is the early read of the next accumulator into
the base register: ``combine_target_q`` fans out to the 24-way select
through three buffers (fan-out 20 to 30) before the bypass.

Back end
--------

The stitch stage built eight chains of 1,702 or 1,703 flops and a
four-level ``scan_en`` tree. The skew stage moved 10 clock pins and left
the port registers within 19.6 ps of the mean (``u_sched.hold_copy[0]``,
SS). On the routed extraction hold at FF was 16.3 ps short (total -96.5
ps), and the ECO round added 1,566 cells. Detailed routing ended with no
violation, and global routing with no gcell edge short of tracks (221
over the adjusted capacity).

Sign-off
--------

The first run gave SIGNOFF FAIL with 28 checks passed. Only ``record``
failed, because ``runs/signoff.csv`` had no row for the level
(``runs/excerpts/12-signoff.txt``)::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dslash_tile_l5: run once with --record, and commit it
    SIGNOFF FAIL dslash_tile_l5 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

==================================  ==================
figure (sign-off's extraction)      value
==================================  ==================
setup slack, worst of all modes     +43.5 ps (func SS)
hold slack, worst of all modes      +6.4 ps (FF)
port registers from the mean        19.4 ps
power (workload, TT)                79.0 mW
static IR drop                      1.35% (9.4 mV)
cell area (no fill, tap, decap)     12,230 um2
utilization                         57.9%
wire length                         775,145 um
lane-cycles a site, latency         264, 61 cycles
==================================  ==================

Run again with ``--record``, which wrote the level's 14 figures into
``runs/signoff.csv``, the same layout gave::

    SIGNOFF PASS dslash_tile_l5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout passed: the scan shift
through all eight chains (1,703 flops at most, 256 bits each), the
four-state check at five lanes, the clock report (no port register beyond
30 ps of the mean, worst -19.9 ps at SS) and the cell report (78,643
placed cells, SLVT 3.9%). The report then set them against the 62,000
synthesized cells of the plan (26.8% over). The specification now plans
78,000 placed cells for the routed derivative (0.8% over), from the
breakdown of this layout by ``scripts/cell_breakdown.py``: 59,533 cells
from synthesis, 13,086 hold buffers (9,481 of them on scan-in pins only),
3,911 repair buffers, 905 clock buffers, 524 in the scan enable tree and
its lockup latch, 278 port buffers, 271 re-mapped gates and 135 tie
cells.

``make LEVEL=dslash_tile_l5 views`` first failed two read-backs that were
written for four lanes. The LEF check held the outline to the four-lane
figures, and now takes the level's settings. The netlist check counted
191 drivers without parasitics against 189 nets without a load. The two
others are full adders (``_104134_``, ``_108341_``) whose carry output is
left open, so it now counts open outputs too. All read-backs then passed
at both levels, and ``make check-views-damaged`` still failed each one on
its damaged copy at both levels.

``make LEVEL=dslash_tile_l5 early`` passed (SIGNOFF PARTIAL, 5 checks).
``make LEVEL=dslash_tile_l5 equivalence`` gave no verdict (exit 2) after
four minutes::

    diagnosis: 656 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

A second attempt with ``rst_n`` and ``cfg_rst_n`` held low for two
cycles ran out of its budget at 1,308 s with the same 656 registers
unpaired. Sign-off's own ``equiv`` and ``rtl`` checks passed on the same
netlists. The miss stands in ``signoff/pending``.

Left open
---------

- The DRC deck ran on 98 of the die's 486 windows.
- 326 of 42,317 compare points of the RTL check (60 in the second run),
  lane 4's ``combined_im_q`` and ``combined_re_q`` among them, rest on
  20,000 random cycles.
- Three mutants survive (``read_next_site``, ``second_word`` and
  ``own_slot``), which sign-off notes and passes.
- Power and IR drop rest on the SRAMs' typical-only views and are
  estimates.
- The project's equivalence proof of the placed five-lane netlist gives
  no verdict, so CI runs it for four lanes only.

RTL of this layout
------------------

The layout was built from the RTL of commit 2d939d1. The last RTL commit,
74db892, moved ``LANES`` and ``PERIOD`` out of the package and let the
normalizer read four accumulators of every lane. Synthesized at five lanes
it gives a netlist equal byte for byte to this layout's
(``make synth-lanes`` at 03e6168 against ``build/dslash_tile_l5/synth``),
so the layout stands for the frozen RTL.
