# YENISEI-DSLASH tile

`dslash_tile` applies the Wilson-clover Dirac operator to the even sites of a
4x4x4 block of a lattice QCD accelerator, one time slice after another. It
takes spinors, compressed links and clover blocks on a 128-bit AXI4-Stream,
rebuilds each link's third row, runs 264 complex products a site on its
multiply-accumulate lanes, and sends each result as seven 64-bit beats. It is
one flat block in ASAP7 at 1.0 GHz with six SRAM macros. The lane count is a
parameter of the RTL, 3 to 5. Two levels are hardened from one set of
sources and scripts:

- `dslash_tile`, four lanes, signed off in release 1.0;
- `dslash_tile_l5`, the five-lane derivative, for 25% more sites a second at
  the same clock, with the same ports, macros, clocks, modes and budgets,
  signed off in release 1.1.

Release 1.2 lays both out again with far fewer hold buffers. Their
synthesized netlists are unchanged; the RTL gained one simulation
assertion. Release 1.3 adds a third level, `dslash_tile_eco1`: the
four-lane block with ECO 1, a saturation flag in STATUS, made as a
functional ECO on the routed four-lane database (specification, "ECO 1:
saturation flag"). The frozen sources of `dslash_tile` are unchanged, and
the ECO's RTL, model and bench changes are patches in [eco/](eco/).
Release 1.4 is a base revision of both layouts with spare cells for later
metal-only fixes, with ECO 1 made again on the new four-lane database.
Release 1.5 adds a fourth level, `dslash_tile_eco2`: the four-lane block
with ECO 1 and ECO 2, a periodic time boundary selected by SLICES bit 8,
made in the metal masks alone with the spare cells (specification, "ECO 2:
periodic time boundary"). The other three levels stay as released in 1.4.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/images/routed.png)

The picture is the routed four-lane block of release 1.4 (`make
doc-image`, run 32's layout): the four spinor banks and their spine on the
west side, the two staging macros east of them, the lanes and the
normalizer in the east half, input pins west, output pins east. The
derivative's pictures are
[doc/images/dslash_tile_l5_routed.png](doc/images/dslash_tile_l5_routed.png)
and its placed view (`make LEVEL=dslash_tile_l5 doc-image`). `make
marked-images` draws the four-lane spare groups
([doc/images/spares.png](doc/images/spares.png)) and the ECO level's added
cells ([doc/images/dslash_tile_eco1_cells.png](doc/images/dslash_tile_eco1_cells.png))
in red, and ECO 2's taken spares in red with its routed nets in blue
([doc/images/dslash_tile_eco2_cells.png](doc/images/dslash_tile_eco2_cells.png),
run 36's layout).

## Release 1.5

Release 1.5 adds the level `dslash_tile_eco2`, the four-lane block with
ECO 1 and ECO 2. With SLICES bit 8 (PERIODIC) set, a stream negates no
time link on its boundary slices ([doc/interface.rst](doc/interface.rst),
"Registers" and "Requests that meet"). The change is made in the metal
masks alone on the ECO 1 level's final database: every cell, fill
included, stays where it is, and 22 spare cells of release 1.4 are wired
in (specification, "ECO 2: periodic time boundary"; review findings P1 to
P5 in [doc/design_review.rst](doc/design_review.rst)).

- `rtl/`, `tb/`, the constraints and the three released levels' scripts
  are release 1.4's, and make rebuilds their final DEFs byte for byte
  (sha256 9615d31df4b6, 3e3951b735cb and fc5e62bbd079).
- The RTL, model and bench changes are the patches in
  [eco/eco2/](eco/eco2/), applied after ECO 1's to copies in
  `build/dslash_tile_eco2/src`.
- `flow/eco2.tcl` wires the cone into spare cells by query, clears
  `dont_touch` on the taken cells and their tie nets alone, and checks
  each candidate clock leaf's new load against the crossings and ports
  before it is taken. `flow/eco2_route.tcl` routes only the touched nets
  with every other net's wiring held, and the routed nets are spliced into
  the edited DEF.
- `signoff/dslash_tile_eco2.toml` signs it off with the four-lane limits,
  a `[frozen]` table against the ECO 1 level's final DEF and 26 hand-made
  faults.

| ECO 2 target | bound | measured (run 36) | state |
|---|---|---|---|
| sign-off of `dslash_tile_eco2`, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `[frozen]` 16 of 16, faults 26 of 26, figures recorded | met |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | met |
| spares taken | listed | 22 cells in 7 groups: 2 SDFH, 9 NOR2, 3 NAND2, 3 INV, 2 AOI21, 1 OAI21, 2 BUF; farthest load 69.6 um (`cfg_wstrb[1]`'s buffer), 48.9 um for a flop | met |
| nets rerouted, with reason | listed | 52: 22 new, 7 tie nets, 21 existing nets whose pins changed, 2 clock leaves extended; every other net's wiring equal | met |
| masks changed | listed, M8, M9 and their vias never | M1 to M5 and V1 to V4; V0, V5 to V9 and M6 to M9 unchanged (`[frozen]` layers) | met |
| setup and hold, SS and FF, both modes | at least 0 | +12.1 ps (SS), +7.1 ps (FF); new paths' hold at FF at least +20.2 ps | met |
| hold of the new paths with spares and wire alone (P2) | no hold repair | no delay stage needed, hold repair not run | met |
| clock-port budget at FF (P1) | 58 ps later, 35 ps earlier | 68.2 and 35.6 ps; the two leaves' sinks move by +0.67 to +1.25 ps | met |
| netlist against the RTL with both patches | own proof and sign-off's equiv | proof EQUIVALENT; sign-off's equiv and rtl pass | met |
| scan shift, new lengths | all eight chains | 8 of 8, chains 0 and 2 at 1,333 and 1,332 | met |
| four-state check | pass | pass on the patched copies | met |
| bench on ECO 1's RTL | fails on PERIODIC alone | 4 of 16 runs fail, every error on PERIODIC or a periodic stream | met |
| floorplan check with the taken list, seen failing (P3) | fails on damage | passes; fails on an untaken spare without `dont_touch` and on a moved taken spare | met |
| DRC on every window with the ECO's wires | every window judged | sign-off's draw: no violation in 85 windows. Own check of all 32 windows against the start: 18 new markers, all in M4.S.3, M4.S.4 and M4.S.5, rules that the start breaks 226 times in them and that sign-off does not judge | pending, tool: |
| time from the start database to the GDS | none | about 2 minutes (run 36) | -- |

Sign-off's DRC draws 85 of the 425 windows at random and can't be given
the windows to judge, so the DRC of every window that holds the ECO's
wires stays open in `signoff/pending` with a reason that starts with
'tool:'. `make LEVEL=dslash_tile_eco2 eco2-drc-windows` stands in: it runs
the kit's deck on each of the 32 windows in the start and the ECO layout
and fails on a new marker of any rule that the start does not break in
them (`make check-eco2-drc-damaged` shows it failing on a copy with an M2
shape 12 nm beside an ECO wire).

Release 1.5 is commit 2814792; the ECO 2 figures above are run 36's
(commit bedf92c, the same layout). A clean checkout of it rebuilt the four
final DEFs (sha256 9615d31df4b6, 3e3951b735cb, fc5e62bbd079 and
5791cccddd01), the first three byte for byte equal to release 1.4's and
the fourth to run 36's, and ran `make signoff-levels
SIGNOFF_FLAGS=--release`: SIGNOFF PASS at every level with the release
bars, the lock and an equal record (29, 29, 30 and 31 checks), and the own
checks passed, the window DRC among them, in 6,776 s (run 37). From the
start database to the GDS the ECO 2 stages took 1 min 41 s there.
`.ci/run` on a fresh clone of 2814792 with an empty `HOME` passed in 926 s
with both ECO levels' checks (run 37).

## Release 1.4

Release 1.4 lays out `dslash_tile` and `dslash_tile_l5` again from their
unchanged netlists, and makes ECO 1 again on the new four-lane database.
The RTL, bench, constraints, outlines, pins and macro places are release
1.3's. What changed in the layout (specification, "Spare cells";
review findings S1 to S4 in [doc/design_review.rst](doc/design_review.rst)):

- Spare groups (two scan flops, two each of INV, NAND2 and NOR2, AOI21,
  OAI21, XOR2, a buffer and a tie-low cell, all inputs tied, outputs open)
  are placed after global placement on a grid of at most 28.3 um pitch,
  with four more in the south band, and fixed (`flow/spares.tcl`). The
  place stage's constraint check accepts unclocked pins only on tied
  spares (`flow/setup_check.tcl`), and stitching and leaf reordering skip
  them.
- The layout stages repair the paths between `clk` and `cfg_clk` to the
  published clock-port budget (`flow/port_skew.tcl`), and `make
  clock-budget` fails below it.
- The SRAMs' own clock buffers are removed: one run of each choice showed
  that no tree net near the macros is early enough to reach the 45 ps aim,
  and the attempt put 867 hold buffers at SRAM inputs, against 99 without
  the buffers (run 31).
- The hold-repair call and its explanation stand once, in
  `flow/hold_repair.tcl`.
- `flow/eco1.tcl` finds every driver through buffers and hold cells. On
  the new base FRAMING's gate and the `cfg_wdata[1]` gate sit behind hold
  cells, where release 1.3's script stopped.

| release 1.4 target | four lanes | five lanes | state |
|---|---|---|---|
| sign-off, both modes, SS and FF, records renewed | SIGNOFF PASS, 28 checks (run 32); clean checkout with the release bars, 29 checks (run 35) | SIGNOFF PASS, 28 checks (run 32); clean checkout with the release bars, 29 checks (run 35) | met |
| DRC, kit's deck | none in 202 of 425 windows, 48 of the 68 with spares (run 34) | none in 249 of 486 windows, 66 of the 96 with spares (run 34) | met where judged |
| spare groups, grid pitch at most 28.3 um, plus the south band | 58: 6 x 9 at 27.43 x 27.48 um, and 4 | 74: 7 x 10 at 24.87 x 26.14 um, and 4 | met |
| largest distance, logic cell to a group centre | 19.3 um, limit 20 | 18.0 um, limit 20 | met |
| spare inputs tied, outputs open, none on a chain or clock net, none removed, moved or resized by a later stage | floorplan check, placed and final | floorplan check, placed and final | met |
| constraint check fails on a spare with an input untied and on a flop with its clock cut (S1) | both seen failing (`make check-spares-damaged`) | -- | met |
| floorplan check fails with one group out (S3) | 29.7 um, seen failing | -- | met |
| clock-port budget at FF, later / earlier (S2) | 77.9 / 35.4 ps against 58 / 35 | 73.4 / 44.4 ps against 56 / 39 | met |
| setup and hold at least 0 | +12.2 ps (SS), +7.0 ps (FF) | +50.4 ps (SS), +8.8 ps (FF) | met |
| placed netlist equal to the RTL with the spares in | proof EQUIVALENT, sign-off's equiv passes | proof EQUIVALENT, sign-off's equiv passes | met |
| own checks: scan shift, four-state, clock, cell and hold reports, floorplan | pass | pass | met |
| SRAM clock buffers reach their aim or go | removed (run 31) | removed | met |

Figures beside release 1.2 (run 32; release 1.3 kept release 1.2's base):

| figure | 1.2, four lanes | 1.4, four lanes | 1.2, five lanes | 1.4, five lanes |
|---|---|---|---|---|
| setup WNS (SS), TNS | +48.5 ps, 0 | +12.2 ps, 0 | +47.9 ps, 0 | +50.4 ps, 0 |
| hold (FF) | +5.7 ps | +7.0 ps | +5.6 ps | +8.8 ps |
| hold buffers, scan hops / functional | 433 / 836 | 415 / 975 | 699 / 694 | 557 / 915 |
| of them at SRAM inputs | 57 | 99 | 36 | 512 |
| placed cells (without spares) | 52,308 | 53,129 (52,375) | 66,926 | 68,079 (67,117) |
| cell area | 8,679.5 um2 | 8,790.1 um2 | 11,239.2 um2 | 11,403.7 um2 |
| wire length | 544,855 um | 544,798 um | 779,761 um | 783,428 um |
| power, workload at TT | 71.46 mW | 71.47 mW | 78.05 mW | 78.10 mW |
| static IR drop, worst rail | 0.54% | 0.54% | 2.05% | 0.54% |
| SLVT share | 3.6% | 3.2% | 5.0% | 5.0% |

The four-lane setup fell because a hold cell that the ECO round put on
`rst_n`'s port buffer now lies on the path from `rst_n` to the
projector's clock gate, whose clock comes 115 ps before the registers'
mean. The SRAM-input hold buffers rose because the macros now arrive up to
37 ps after the registers' mean at FF, and the clock-tree stage pads their
write data far past need (run 31). Run 32 explains each figure that moved
by more than 5%.

### ECO 1 on the new base

ECO 1 is made again by `flow/eco1.tcl` and `flow/eco1_repair.tcl` on the
new four-lane database, and `signoff/dslash_tile_eco1.toml` compares its
final layout with that base's final DEF (run 33).

| ECO 1 target | bound | measured (run 33) | state |
|---|---|---|---|
| sign-off of `dslash_tile_eco1`, `[frozen]` against the new base | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `[frozen]` 7 of 7, figures recorded; clean checkout with the release bars, 30 checks (run 35) | met |
| DRC, kit's deck | no violation | none in 179 of 425 windows, 11 of the 14 with the ECO's cells (run 34) | met where judged |
| cells added | 30 to 200 | 30 (22 gates, 4 scan flops, 4 hold cells) | met |
| start cells moved, removed or resized | none | none; 95 nets rerouted | met |
| spare cells used or moved | none | none, all 754 where the place stage put them | met |
| clock-port budget at FF | 58 ps later, 35 ps earlier | 68.2 and 35.4 ps | met |
| setup and hold, SS and FF | at least 0 | +11.3 ps (SS), +7.1 ps (FF), against the base's +12.2 and +7.0 | met |
| new paths' worst slack | reported | setup +673.6 ps into the new flops and +695.3 ps from them (SS), hold +18.1 and +43.2 ps (FF), +21.7 ps into `rdata_q[2]` | -- |
| drivers found through hold cells (S4) | every lookup | on the new base and on a copy with 8 more hold cells on the looked-up paths | met |
| own checks: scan shift, four-state, clock, cell and hold reports, floorplan, proof | pass | pass; chains of 1,332 flops at most | met |

The base's figures moved by at most 0.9 ps of setup and 0.1 ps of hold.
The ECO touches the same 52 existing nets as in release 1.3.

Release 1.4 is commit aab79bb. A clean checkout of it rebuilt all three
final DEFs byte for byte equal to runs 32 and 33 and ran `make
signoff-levels SIGNOFF_FLAGS=--release`: SIGNOFF PASS at every level with
the release bars, the lock and an equal record (29, 29 and 30 checks), and
the own checks passed (run 35). Releases 1.0 to 1.3 synthesize from their
commits to netlists equal to this tree's at both levels; their layouts
were not rebuilt. DRC draws on the release layouts are in run 34, and CI
in run 35.

## Release 1.3

Release 1.3 adds the level `dslash_tile_eco1`: the four-lane block with ECO
1, STATUS bit 2 (SATURATED), which a result sets when one of its mantissas
was clamped at the exponent's ceiling ([doc/interface.rst](doc/interface.rst),
"Registers", and the specification's "ECO 1: saturation flag"). It is made
the way the statement of work describes an ECO:

- `rtl/`, `tb/`, the constraints and the flow's scripts are release 1.2's,
  so make rebuilds release 1.2's four-lane database unchanged (final DEF
  sha256 fb5683c8e67c, run 24's), and `dslash_tile_l5` stays as released.
- The RTL, model and bench changes are the patches in [eco/](eco/), which
  make applies to copies in `build/dslash_tile_eco1/src` and stops on any
  that needs fuzz or an offset. Synthesis of the patched RTL with the same
  script is the reference netlist of the equivalence checks.
- Two layout stages, `flow/eco1.tcl` and `flow/eco1_repair.tcl`, add the
  cone to release 1.2's final database by query and mend hold (runs 26 and
  28).
- `signoff/dslash_tile_eco1.toml` signs it off with the four-lane block's
  limits and a `[frozen]` table against release 1.2's final DEF.

| ECO 1 target | bound | measured (run 28) | state |
|---|---|---|---|
| sign-off of `dslash_tile_eco1`, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `[frozen]` included, figures recorded | met |
| final netlist against the patched RTL | proof | sign-off's equiv and rtl pass; own proof EQUIVALENT, certificate checked | met |
| frozen: ports, pins, pin order, outline, placement, clock tree | kept | kept; the 4 new flops listed as new clock sinks | met |
| cells added | 30 to 200 | 31 (22 gates, 4 scan flops, 5 hold cells) | met |
| start cells moved, removed or resized | none | none | met |
| existing nets touched | about 30 | 52 (24 of them the overflow marks); 96 nets rerouted | over |
| clock-port budget at FF (`make clock-budget`) | 58 ps later, 35 ps earlier | 59.0 and 36.0 ps | met |
| setup and hold, SS and FF, both modes | at least 0 | +48.5 ps (SS), +5.7 ps (FF), as release 1.2 | met |
| DRC, kit's deck | no violation | none in run 28's draw and run 29's, which judged 178 of the 425 windows, 11 of the 14 with new cells | met where judged |
| scan shift through all eight chains | new lengths | 8 of 8; chains 0, 2 and 7 gain 2, 1 and 1 flops | met |
| bench checks bit 2 of every STATUS read | every run | 12 runs pass; on release 1.2's RTL 2 runs fail, every error on SATURATED (run 27) | met |
| time from the start database to the final GDS | none | 1 min 51 s, against 4 min 42 s for the four-lane flow from synthesis to GDS, on a clean checkout (run 30) | -- |

No figure of release 1.2 moved by more than 2 ps. The change touches more
existing nets than the plan's 30, because the OR of the 24 overflow marks
loads each of them.

Release 1.3 is commit 068fa31. A clean checkout of it rebuilt release 1.2's
four-lane database byte for byte, made the ECO level's layout equal to run
28's, and signed off all three levels with `make signoff-levels`: SIGNOFF
PASS at each, every recorded figure equal and the own checks passed. `signoff
run signoff/dslash_tile_eco1.toml --release` passed with 30 checks, the lock and the record among them (run 30).

## Release 1.2

Release 1.2 is commit 5c190c0. A clean checkout of it rebuilt both levels
with SIGNOFF PASS, every recorded figure equal to run 24's and the own
checks passed, and `signoff run signoff/LEVEL.toml --release` passed at
both levels (run 25). It recovers the hold buffers that release 1.0 and 1.1
spent on scan-chain hops (runs 18 to 24):

- Each scan chain is put in clock-leaf order once the clock tree stands,
  keeping its ports, members, length and the cfg_clk flops behind the
  lockup latch at its end. Release 1.1 stitched by position before the
  tree, so a hop often joined flops below different clock gates, 12 to 41
  ps apart at FF.
- Hold repair uses the kit's hold cells and pads no end that meets its
  margin. The ECO round mends hold up to 10 ps, and the paths between `clk`
  and `cfg_clk` are repaired with 25 ps more hold uncertainty, so that the
  top keeps at least 25 ps of skew between the clock ports.
- Each SRAM macro has a clock buffer of its own beside its clock pin.
- The port registers stay within 30 ps of the mean without the
  post-route port-register skew stage, which is gone.
- Lane 4 has a simulation assertion that its bank read stays within the 24
  accumulators whenever the value is used (finding D17).

The sign-off constraints, uncertainties, derates, corners, modes and
outlines are release 1.1's.
The four-lane netlist equals release 1.0's byte for byte (`make
compare-release`) and the five-lane one release 1.1's, and both placed
netlists are proven equal to the RTL. The release note is
[doc/release.rst](doc/release.rst), every run is listed in
[runs/](runs/README.rst), and the recorded figures are in
[runs/signoff.csv](runs/signoff.csv).

| release 1.2 target | four lanes | five lanes | state |
|---|---|---|---|
| hold buffers on scan hops, at most a fifth of release 1.1's | 433, aim at most 1,116 (5,580 before) | 699, aim at most 1,896 (9,481 before) | met |
| hold buffers | 1,269 (8,160 before) | 1,393 (13,086 before) | -- |
| routed placed cells lower | 52,308 (59,438 before) | 66,926 (78,643 before) | met |
| cell area lower | 8,679.5 um2 (9,293.2 before) | 11,239.2 um2 (12,230.2 before) | met |
| power, workload at TT, lower | 71.46 mW (72.00 before) | 78.05 mW (79.02 before) | met |
| every sign-off target kept | SIGNOFF PASS, runs 24 and 25 | SIGNOFF PASS, runs 24 and 25 | met |

Before is release 1.1's layout (run 09 at four lanes, run 12 at five), and
every release 1.2 figure is from run 24, which run 25 rebuilt equal.

### Four lanes, `dslash_tile`

| target | limit | measured (run 24) | state |
|---|---|---|---|
| sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks (run 24); clean checkout, record equal, and release run (run 25) | met |
| bit-exact against the model | every beat | 12 bench runs, RTL and both netlists; 256-slice stream and 20,000 normalizer vectors on the RTL | met |
| placed netlist equal to the RTL | proof | proven equivalent, proof certificate checked | met |
| throughput | at most 264 lane-cycles a site | 264 (`test=workload`) | met |
| latency over product cycles | at most 14 | 1 (67 cycles, every site) | met |
| setup, both modes and corners, 5% OCV, 30 ps uncertainty | slack at least 0 | +48.5 ps (func, SS), TNS 0 | met |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +5.7 ps (FF) | met |
| outline, fixed at RTL freeze | die at most 40,707 um2 | 164.592 x 247.320 um, 40,707 um2 | met |
| DRC, kit's deck | no violation | none in release 1.2's release run and the draws of run 29, which judged 194 of the 425 windows | met where judged |
| port registers within 30 ps of the mean | SS and FF | own: -25.1 ps (SS), +16.9 ps (FF); sign-off: 23.0 ps | met |
| static IR drop (6 and 4 mW a macro assumed) | 3% a rail | 0.54% (3.8 mV, VDD), 0.49% VSS | met |
| clock slew at registers (TT) | at most 60 ps | 38.3 ps | met |
| SLVT share | at most 28% | 3.6% | met |
| routing layers | signals M1 to M7 | M1 to M7 | met |
| utilization at the start | about 54% | 54.2% of cells and macros, 55.4% placed | met |
| cells | about 50,000 placed | 47,328 synthesized, 50,258 placed, 52,308 in the routed block | 4.6% over |
| scan shift through all eight chains | every chain | 8 of 8, lengths 1,329 and 1,330 | met |
| power, workload at TT | none | 71.46 mW (estimate, SRAMs assumed) | -- |

The routed block holds 52,308 placed cells, 4.6% over the 50,000 of the
statement of work, against 59,438 (18.9% over) in release 1.0 and 1.1. Of
its 1,269 hold buffers, 433 sit on scan hops, and the rest mostly in front of
the normalizer's, the input unit's and the projector's registers
(specification, "Size" under "Floorplan", which now plans about 52,000).

### Five lanes, `dslash_tile_l5`

`dslash_tile_l5` is `dslash_tile` built with `DSLASH_LANES=5`. Five sites take
264 unstalled cycles in periods of 52, 53, 53, 53 and 53, and a fifth lane
takes most clover products across two sites, with two accumulator banks and
its own copies of the site exponents. Its RTL and outline are frozen at
commit 74db892. Figures are from run 24 unless the row names another run.

| target | limit | measured (run 24) | state |
|---|---|---|---|
| sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks, goals 3 of 3 (run 24); clean checkout, record equal, and release run (run 25) | met |
| outline, fixed at RTL freeze | die at most 45,502 um2 | 174.096 x 261.360 um, 45,501.7 um2, goal met | met |
| DRC, kit's deck | no violation | none in release 1.2's release run and the draws of run 29, which judged 251 of the 486 windows | met where judged |
| bit-exact against the model | every beat | 12 bench runs, RTL and both netlists; 9 more runs, 256-slice stream and normalizer vectors on the RTL | met |
| placed netlist equal to the RTL | proof | proven equivalent, proof certificate checked, with an x of the RTL free to take any value; the bank read is asserted within its 24 entries in every bench run | met |
| throughput | at most 264 lane-cycles a site | 263.9062 to 264.0000 (one to five slices, unrounded) | met |
| latency over product cycles | at most 14 | 9 (61 cycles, every site, against 52) | met |
| setup, 5% OCV, 30 ps uncertainty | slack at least 0 | +47.9 ps (func, SS) | met |
| hold, 8 ps uncertainty | slack at least 0 | +5.6 ps (FF) | met |
| port registers within 30 ps of the mean | SS and FF | own: -26.5 ps (SS), +16.7 ps (FF); sign-off: 26.1 ps | met |
| static IR drop (6 and 4 mW a macro assumed) | 3% a rail | 2.05% (14.4 mV, VSS), 0.54% VDD | met |
| clock slew at registers (TT) | at most 60 ps | 34.4 ps | met |
| SLVT share | at most 28% | 5.0% | met |
| utilization at the start | about 54% | 53.7% | met |
| cells | about 62,000 synthesized | 60,067 synthesized, 66,926 in the routed block (about 67,000 planned) | met |
| power, workload at TT | none | 78.05 mW (estimate, SRAMs assumed) | -- |

Closed for the derivative: the model's schedule with the short period first
and lane 4's exponents banked (its checker fails on the old schedule for
each), the specification and its design review (D1 to D17 in
[doc/design_review.rst](doc/design_review.rst)), the RTL and bench at three,
four and five lanes (run 11), synthesis at each count (42,739, 47,334 and
60,073 cells with the macros), the floorplan with lane 4 beside the
normalizer and its check, scan, clock trees, routing, GDS, the whole
sign-off in both modes, the equivalence proof of the placed netlist (run
15), and the hand-off views with their integration notes.

### Equivalence at five lanes

The proof of the placed five-lane netlist gave no verdict in run 12. Run 15
found the cause: lane 4 reads its 24 accumulators with a 5-bit index, a read
that the RTL leaves x past the end, and the job held every x of the RTL
free, so the netlist had to match each value. The 656 registers that the
checker named are the top eight bits of every accumulator, which nothing
reads and synthesis removes at both levels. With an x of the RTL free to
take any value, the proof passes in 36 s. Since release 1.2 a simulation
assertion beside the RTL checks in every five-lane bench run that the
target is below 24 whenever the value read is taken, and `make
check-bank-target-damaged` shows it failing on a copy of the RTL whose
targets point past the end. At five lanes a netlist with two registers
swapped gives no verdict rather than a counterexample, so there a flow
error shows only as a missing proof.

## Open

- The five-lane equivalence proof lets an x of the RTL take any value. The
  bench's assertion shows that no bench run reads past lane 4's bank, which
  is a simulation over the bench's inputs, not a proof for every input.
  For a damaged five-lane netlist the checker gives no counterexample, only
  no proof (run 15).
- Sign-off's DRC judges a fifth of the die's windows in each run, and no
  run of release 1.4 or 1.5 found a violation. The draws of run 34 judged 202 of
  the 425 four-lane windows, 249 of the 486 five-lane ones and 179 of the
  ECO level's 425, with 48 of 68, 66 of 96 and 43 of 68 windows that hold
  spare groups and 11 of the 14 with the ECO's cells. The last draws still
  added 11 to 19 windows each when they were stopped for the release runs
  and CI, so the stop rule of fewer than five was not reached. The other
  windows, most of them over the macros or in rows of fill only, are not
  judged by the kit's deck.
- Mutants that change no output under any input the specification allows
  survive: the own-slot enable of the input unit at both levels, the link
  unit's first-word enable at four lanes, and at five lanes an extra bank
  read of the next site and extra link-register loads in the drain. The
  mutant bars pass with them (run 09, run 11).
- Paths through the SRAMs, their power and the IR drop rest on the kit's
  typical-only SRAM views and the assumed macro power, and are estimates.
  The kit has no LVS deck: LVS traces metal and vias to the cells' pins. It
  has no antenna rules.
- Some compare points of sign-off's RTL check rest on random cycles (28 at
  four lanes, up to 326 at five, lane 4's products among them).
- The Liberty views are checked on ideal clocks, so a top must balance its
  tree to the block's insertion delays. The shift models' read-back takes
  the chain list from the build, which is not a hand-off view.
- Three lanes have no level, so no layout, timing or equivalence proof.
- The SRAMs have no clock buffers of their own from release 1.4, and their
  clock pins arrive up to 37 ps (four lanes) and 28 ps (five) after the
  registers' mean at FF. The clock-tree stage's hold repair pads their
  write data far past need (5 hold buffers and over 100 ps of hold slack
  on some pins), so 99 and 512 hold buffers stand at SRAM inputs, against
  57 and 36 in release 1.2 (runs 31 and 32). Reaching the 45 ps aim was
  tried with a buffer on every early tree net and with a branch of its own
  from the port, and neither came within 10 ps; the padding itself is not
  mended.
- The four-lane setup slack is +12.2 ps, on the path from `rst_n` to the
  projector's clock gate behind a hold cell that the ECO round put on the
  port buffer's output (run 32).
- The five-lane spare grid is 7 x 10 (74 groups, 962 cells), not the
  plan's 6 x 10, because six columns on that core stand 29.0 um apart.
- ECO 2 adds 18 DRC markers of the rules M4.S.3, M4.S.4 and M4.S.5 in
  the 32 windows that hold its wires, where the signed-off start has 226
  of those rules. Sign-off counts these rules as broken by stock blocks
  and does not judge them, and the router's own rule check finds nothing.
  The ECO's nets were not routed again to remove them (run 36). Sign-off
  can't be told which windows to judge, so that item is a 'tool:' row in
  `signoff/pending`, with the own window check standing in.
- The stream copy's `rst_n` reset in ECO 2 changes no output, since every
  stream loads the copy at its first beat before the flags are read, and
  no fault removes it.
- ECO 2's stage estimated the hold of the crossing into the stream copy at
  134.2 ps at FF, and the final layout gives 44.3 ps against a target of
  38.6 ps. Why the estimate was so far off was not traced (run 36).
- ECO 2's bench keeps sign-off's twelve runs by leaving the random
  workload of seed 5 to `make eco2-bench`, which runs it with three more.
  The periodic run ends two edges apart in the two simulators, which
  points to an ordering between the bench's processes in its random phase.
- Sign-off's extraction reads long wires 5 to 10% faster than the flow's,
  so the flow mends hold to 10 ps to keep a few ps at sign-off (runs 21
  and 23). Hold slack at FF is smaller than in release 1.1.
- ECO 1 touches 52 existing nets, against the plan's 30, because the OR of
  the 24 overflow marks loads each of them. No mutant of sign-off's draws
  fell in the new logic; the 13 mutants made there by hand were all caught,
  in scratch copies that are not kept (run 27).
- The ECO stages time the edited layout on the extraction of its DEF, as
  the final files do. An extraction made in the same session from the
  database read some clock arrivals 6 ps apart from it (run 26), and which
  of the two is nearer sign-off's was not traced.
- The functional hold buffers left (975 at four lanes, 915 at five, the
  SRAM inputs' included) sit mostly behind skew between clock-gate
  branches that the tree builder balances coarsely and in front of the
  SRAMs; a per-gate balance of the tree is not tried.
- Releases 1.0 to 1.3 were synthesized again from their commits (run
  35), but their layouts were not rebuilt in this release's runs.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's check (`python3 -m model.check`), and for each level
sign-off's lock, design, bench, coverage and mutant checks. For each ECO
level it applies the patches, runs the patched model's check and
sign-off's lock, design and bench checks, and for ECO 2 also the bench on
ECO 1's RTL and the four-state check, beside the rest of CI. At four lanes it
adds the normalizer bench against fresh model vectors (`make unit`), a stream
of 256 slices (`make long`), the four-state check of the control outputs
after reset, synthesis and the flow through placement with its floorplan
check (the spare groups included), `make check-spares-damaged`, the
equivalence proof of the placed netlist and the early sign-off of the
placed DEF. At five lanes it adds the runs beyond sign-off's, the
throughput figures against the model, the normalizer bench, the 256-slice
stream, the four-state check, and the flow through placement with its
floorplan check and the equivalence proof of the placed netlist. The
five-lane early sign-off of the placed DEF took CI past its 20-minute aim
(1,203 s on a fresh clone of e01e40f, run 17), so it stays outside CI:
`make early-levels` runs it at both levels. CI took 926 s on a fresh
clone of 2814792 with an empty `HOME` (run 37). `make check-port-assertions` shows the macro-port assertion
stopping a damaged copy of the RTL at three, four and five lanes, and `make
check-bank-target-damaged` shows lane 4's bank assertion failing on a
five-lane copy whose bank targets point past entry 23; CI runs both.

Three lanes stay outside CI: `make bench3` runs their sign-off runs, the runs
beyond them, the figures and the normalizer bench, and `make LANES=3 long
xcheck` the 256-slice stream and the four-state check. `make synth-lanes`
synthesizes at three, four and five lanes, and `make compare-release`
compares the four-lane netlist with release 1.0's.

`make` builds the four-lane level through routing, the GDS and the hand-off
views (`build/dslash_tile/views/`: GDS, LEF, SS and FF Liberty of each mode,
netlist, SPEF and the SDC of each mode), each read back before it counts as
built. `make LEVEL=dslash_tile_l5` does the same for the derivative into
`build/dslash_tile_l5/`. `make signoff` (with `LEVEL` as above) runs `signoff
run signoff/LEVEL.toml` and then the project's own checks: the scan shift
through all eight chains, the four-state check after reset, the clock report
(port-register skew and insertion delay), the cell report, the hold report
(`make hold-report`: hold buffers by origin, failing when those on scan hops
pass the level's aim), the clock budget (failing below the published
figures), the floorplan check of the placed and the final DEF with the
spares, and the equivalence proof of the placed netlist. `SIGNOFF_FLAGS`
passes `--record` or `--release` to the sign-off command. `make
check-views-damaged` shows each read-back of the views failing on a damaged
copy, `make check-equivalence-damaged` shows the proof failing on a placed
netlist with two registers swapped, and `make clock-budget` gives the skew
the top may leave between the two clock ports. `make
LEVEL=dslash_tile_eco1` builds the ECO level: it brings the four-lane level
up to date, applies the patches in `eco/` to copies, synthesizes the
patched RTL, runs the two ECO stages on the four-lane final database and
writes the final files and views into `build/dslash_tile_eco1/`. `make
LEVEL=dslash_tile_eco1 signoff` signs it off and runs its own checks, with
the four-state check and the equivalence proof on the patched copies, and
`make compare-views` compares its LEF and Liberty with the four-lane
level's. `make eco1-bench-unpatched` shows the ECO bench failing on release
1.2's RTL. `make LEVEL=dslash_tile_eco2` builds the second ECO level from
the ECO 1 level's final database in the metal masks alone, and `make
LEVEL=dslash_tile_eco2 signoff` signs it off and runs its own checks, the
DRC of every window with the ECO's wires among them. `make
eco2-bench-unpatched` shows its bench failing on ECO 1's RTL, `make
LEVEL=dslash_tile_eco2 check-eco2-spares-damaged` and
`check-eco2-drc-damaged` show the floorplan check and the window DRC
failing on damaged copies, and `make LEVEL=dslash_tile_eco2 eco2-report`
gives the new paths' slacks and the two clock leaves' arrivals before and
after. `make signoff-levels` signs off all four levels in turn, and `make
sim` runs the bench in the simulator.

The project needs the sign-off command `signoff`, Python 3, OpenROAD and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) names with their versions and
steps. `build/` holds every result and is rebuilt by `make`.
