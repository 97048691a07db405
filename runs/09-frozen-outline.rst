Closure on the frozen outline
=============================

The outline was fixed at RTL freeze (164.592 x 247.320 um, 40,707 um2),
but the floorplan stage recomputed it from the synthesized area, so the
normalizer change of run 07 grew the die to 165.456 x 248.400 um. The
floorplan now takes the frozen figures, and its check fails on any other
die. On the placed DEF with its die set to the old 165.456 x 248.400 um the
check printed::

    FAIL die 165.456 x 248.400 um, core 164.592 x 247.320 um, frozen outline 164.592 x 247.320 um
    1 failed

The same netlist fills 54.2% of the frozen outline with its cells and
macros, and 55.4% once taps and the placement's buffers are in. The layout
was rebuilt from synthesis (``make final``, flow of commit 637a3b4) and
judged by one whole ``signoff run signoff/dslash_tile.toml --record``. Its
verdict lines are in ``runs/excerpts/09-signoff.txt`` and its worst paths in
``runs/excerpts/09-paths.txt``.

Paths read before any change
----------------------------

On the router's own extraction of the rebuilt layout the worst setup path
at SS was a lane's adder, from ``multiply_cross_negate_q`` to
``combined_im_q[33]`` of lane 0, +28.1 ps, with 41 ps of the period lost to
the launch register's later clock (289 ps against 248 ps). The worst hold at
FF was +9.3 ps. Shift mode was not read before the sign-off run, which
gave it +4,867 ps at SS. No path needed a change, so the flow's settings
were left as they were.

Port-register skew
------------------

On the routed extraction, before any change, 50 of the 696 port registers
were more than 15 ps from their clock's mean and the worst was +30.4 ps at
SS (``u_gather.read_q``), which misses the specification's 30 ps. The
gather's port registers sit behind ``u_gather.u_port_gate``, whose clock came
from a leaf of the spine's branch, and the tree builder gave that gate a
two-level tree of its own, 80 ps from the gate to the registers. The re-hang
in the clock-tree stage judges on global routes and may only choose leaf
nets, so it had nothing earlier to offer. Run 05 saw detailed routing move
arrivals by up to 13 ps after that judgement.

A new stage, ``flow/skew.tcl``, runs on the routed database before the ECO
round. It reads the routed extraction, moves the clock pin of each group of
port registers (the register's own pin, or that of the clock gate in front
of it) that lies more than 15 ps from the mean to the tree net that
centres the group, trunks included, routes the touched nets again, extracts
and measures again, for up to eight rounds. A move that left its group
worse is taken back in the next round. The stage fails when a port
register is still more than 20 ps from the mean at SS or FF.

====================================  ==========================  =========================
attempt                               rounds                      worst after, at SS
====================================  ==========================  =========================
leaf nets only, move beyond 12 ps,    3, 67 pins moved            +24.6 ps at FF, 37 beyond
no take-back                                                      20 ps: diverged
trunks too, centre the group, take    3, 22 pins moved            +16.6 ps, none beyond 15
back a worse move, move beyond 15 ps                              ps after round 2
====================================  ==========================  =========================

The first attempt got worse from round to round. A moved clock gate added
wire to a net that fed other port registers, and the estimate of 0.15 ps a
micron missed by up to 27 ps on a loaded net, so round 2 had 202 registers
beyond 12 ps and a worst of +37.7 ps. The second attempt moved the gather's
gate up to a trunk (``clknet_2_1__f_clk``), the scheduler's copies of the
hold and owed flags to nearer leaves, and the link unit's pointer gate.

The margin is 10 ps against the 30 ps of the specification. The stage
judges on the extraction of the detailed routes it leaves, so the drift of
run 05 between global and detailed routing no longer falls after the
judgement. After it, the ECO round adds hold and slew buffers with every
other cell locked and routes again only the nets that it touched. The worst
offset moved from +16.6 ps in the stage to +16.4 ps on the
final extraction, and sign-off's own extraction gave 16.7 ps. A rebuild
whose arrivals land differently either ends within 20 ps or stops at this
stage.

===========  ===============================  ===============================
corner       worst port register (own)        sign-off port skew
===========  ===============================  ===============================
SS           +16.4 ps, ``u_input``            16.7 ps, ``u_input``
             ``fill_index_q[1]``              ``fill_index_q[1]``
FF           -12.1 ps, lane 2                 10.8 ps, lane 2
             ``combine_write_q[0]``           ``combine_write_q[0]``
===========  ===============================  ===============================

The moves cost hold. The skew stage's layout had -10.9 ps of hold (TNS
-132 ps) on the router's extraction, which the ECO round mended with 1,193
buffers and resized cells, beside 41 pins over 320 ps of slew. Detailed
routing ended with no violation in both stages.

Result
------

Verdict: SIGNOFF PASS, 28 checks passed in both modes at SS and FF, with
the outline goal met (die 40,707 um2); frozen, antenna (the kit has no
rules), rebuilt, levels, faults and record (figures written, not compared)
not applicable. The project's own checks passed on the same layout (scan
shift through all eight chains, four-state check, clock report, cell report,
floorplan check).

================================  ==================  ==================
figure                            run 09              run 08
================================  ==================  ==================
die                               164.592 x 247.320   165.456 x 248.400
                                  um (40,707 um2)     um (41,099 um2)
setup slack, worst (SS)           +37.8 ps            +43.1 ps
hold slack, worst (FF)            +9.3 ps             +9.4 ps
port registers, worst (own, SS)   +16.4 ps            -24.3 ps
port skew (sign-off)              16.7 ps             24.9 ps
clock slew at registers (TT)      37.4 ps             53.1 ps
static IR drop, worst rail        0.53% (VDD)         1.48% (VSS)
power (workload, TT)              72.00 mW            71.80 mW
wire length                       542,957 um          545,110 um
cell area                         9,293 um2           9,204 um2
placed cells                      59,438              58,564
SLVT share                        2.4%                2.9%
================================  ==================  ==================

Setup at SS keeps +37.8 ps with 30 ps of uncertainty and 5% OCV in both
modes (shift: +4,867 ps), and hold at FF +9.3 ps with 8 ps of uncertainty.

Notes that the run printed and that limit what it shows:

- Paths that touch the SRAMs, and the SRAMs' power and IR drop, rest on the
  kit's typical-only views and the assumed 6 and 4 mW a macro, and are
  estimates.
- rtl: 19 of 33,362 compare points rest on 20,000 random cycles rather than
  a proof.
- mutants: the two survivors of run 04 remain (see below).
- drc ran the kit's deck on 85 of 425 windows; 87,050 markers lie in 13
  rules that stock blocks break too and are not judged. Further draws are
  recorded below.

DRC draws
---------

Sign-off's DRC judges a fifth of the die's 425 windows (17 x 25 windows of
9.68 x 9.89 um) in each run. We ran ``signoff run signoff/dslash_tile.toml
--only drc --seed N``, each with its own ``--out``, for seeds 1 to 10, 101
to 106 and 151 to 156 on the layout of this run. Together with the run's
own draw that is 23 draws. ``scripts/drc_windows.py`` finds each draw's
windows from its clips, and its output is in
``runs/excerpts/09-drc-windows.txt``.

- Every draw passed. No marker fell outside the stock rules, so nothing
  needed a fix, and 80,677 to 87,050 markers a draw lay in those rules.
- Together the draws judged 287 of the 425 windows.
- The draws favour windows with logic. The first added 85 new windows and
  the last ten only 1 to 5 each.
- 138 windows were never drawn: 89 over the SRAM macros with no cell of
  their own, 34 in rows of fill, decaps and taps only (most in the empty
  south-west corner and along the north edge) and 15 with logic cells.
- Covering them would take on the order of a hundred further draws, each
  20 to 50 minutes of the machine, so the DRC of those windows stays open.
  Detailed routing ended with no violation of the router's own rules over
  the whole die in every stage. That is the router's check, not the kit's
  deck.
- lvs traced metal and vias to the cells' pins, since the kit has no LVS
  deck; the SRAMs are black boxes by their LEF pins.

Surviving mutants
-----------------

The two survivors were run against every error case that the
specification names, with each mutant made by hand in a scratch copy of
the RTL and run in lockstep with the real RTL on the same inputs, every
output compared in every cycle. Besides the bench's 12 runs this covered
36 runs with random stalls and a probe run with ``s_axis_tlast`` early and
missing, ``rst_n`` and ``cfg_rst_n`` in the last site's period and in the
drain, a source that goes on after ``rst_n``, and ``res_hold`` over
positions 18 to 21. No output differed in any cycle, ``res_data`` while
``res_valid`` is low included, which the specification leaves undefined.
No test was added.

- ``dslash_input`` own-slot enable stuck at 1 adds site-stage writes only in
  the last site's period and in the drain. They land in words 9 to 11 of
  ring entries whose own-spinor slots of the period before always rewrite
  them before they are read, and they take no read slot. Of 110 extra
  writes in the probe run, 104 were rewritten and none was read first.
- ``dslash_link`` first-word enable stuck at 1 loads ``first_word_q`` in
  extra cycles, but a link register takes it only in the unstalled cycle
  after a first-word position, when both versions hold the same word. The
  link registers differed only in cycles that sample ``rst_n`` low, and each
  is loaded again before use after a reset.
