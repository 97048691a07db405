Release 1.6: normalizer repair, every level laid out again
==========================================================

The normalizer gave +32767 for a negative value that overflowed at the
exponent ceiling when its 17-bit truncation wrapped to 0x0ffff (a sum that
rounds to -32768, -98304, -163840 and so on at a kept shift). The mantissa
select tested that wrapped value as "high" before the overflow mark. It
now saturates an overflowing value by its sign first. Two simulation
checks also stopped legal runs: the sequencer's owed-flag check after a
one-edge ``rst_n`` pulse, and the checks of six units in and after shift
mode. The repair changes the netlist at every level, so all four levels
were laid out again from synthesis, ECO 1 and ECO 2 on the new four-lane
database, and signed off with ``--record`` at commit 74ec83e (``runs/excerpts/38-signoff.txt``).

The throughput figure of the testbench now counts each stream from its
first beat to the end of its drain, so every level misses the goal of 264
lane-cycles a site, and sign-off ends SIGNOFF OPEN with the miss in
``signoff/pending``.

Tests of the repair
-------------------

``make check-repair-tests`` runs the new case ``saturate`` (16 sites at
emax 253 to 255, 18 negative sums that carry to -32768, -98304 or
-163840) on the main testbench and the four runs of
``tb/reset_shift_tb.sv`` at three, four and five lanes: all pass (190 s
on a loaded machine). ``make check-repair-tests-premend
PREMEND_RTL=DIR`` on the RTL before the repair fails every one of them at
every lane count::

   ERROR cycle 944: result beat 8 (site 1, beat 1): got 7fff000000000000, expected 8001000000000000
   %Error: dslash_sched.sv:423: Assertion failed in reset_shift_tb.dut.u_sched
   %Error: dslash_sched.sv:427: Assertion failed

The bench run check now also fails on the four-state simulator's
``ProcAssertFail`` lines. That simulator runs past a failed assertion and
can still print ``BENCH PASS``, and before this change ``make sim`` would
have passed such a run. The shift runs on the old RTL show it failing.

Both throughput figures of every stall-free run equal the schedule
model's (``make figures`` at four and five lanes), and the check fails on
a log whose whole-stream figure was changed to 264.0000.

Layout faults found on the new netlists
---------------------------------------

**ECO 1 gate form.** Synthesis now gives ``round_up_q``'s gate as
OA21(A1, A2, ``at_ceiling_q``/QN) instead of an AOI21 behind an inverter,
and ``flow/eco1.tcl`` stopped::

   Error: eco1.tcl, 195 eco1: the driver of round_up_q/D is remap4218 (OA21x2_ASAP7_75t_SL), not AOI21*

The script takes either form now. For the OA21 it adds an inverter on
the ceiling flag's QN and an OA21 for the refused flag, so ECO 1 adds 32
cells (23 gates, 4 scan flops, 5 hold cells).

**Chain reorder at five lanes.** The first five-lane sign-off failed its
equivalence and gate simulation::

   fail registers: 35 of 13622 registers' next states differ from the synthesised netlist: u_array.g_lane[2].u_lane.aligned_re_q[0], ...
   fail final/test=workload: ... ERROR cycle 865: result beat 0 (site 0, beat 0): got fe2a0260e868f9f4, expected f8a60980a1a0e7cf

The cone of ``aligned_re_q[5]`` held ``product_bd_q[27]`` in place of
``combined_re_q[31]`` from the clock-tree stage on. Chain 6 ended at
``combined_re_q[31]``, and the place stage's repair had put one buffer
(``load_slew7359``) on that flop's functional loads and the path to
``scan_out[6]`` together. The chain reorder walks back from the port and
moved that buffer's input to the new last flop, ``product_bd_q[27]``,
which took the functional loads with it. The reorder now stops at a
buffer that drives other loads and moves only the pin after it::

   restitch: chain 6 ends at _112112_/A, after load_slew7359, which drives other loads too

The four-lane clock-tree database came out byte for byte the same with
the fix. The own equivalence proof covers the placed netlist only, so
this fault was seen by sign-off alone.

**ECO 2 slew.** On the new base the stream copy's flop (group 55, near
the first-beat logic) drove 202 um of wire to the flags' gates (group 33)
from its QN, and sign-off failed its electrical check::

   fail slew/func/SS: 4 pins over; worst spare_33_inv0/A 0.5008 ns (at most 0.32), u_cfg.active_q$_SDFF_PP0_/SI 0.4576 ns (at most 0.32)

The stage now times the slew with each net routed anew at 0.2 fF a micron
of its half perimeter and stops over the limit; on the old placement it
gave 494 ps and stopped. Each new flop's long wire is now driven by an
inverter beside it, and spare buffers repeat the copy about every 70 um
(groups 14 and 27). The longest new net is 104.9 um of half perimeter.

**ECO 2 masks above M5.** The second pass changed V5, M6, V6 and M7::

   fail layer/V5: 2 changes: _000044_ (VIA56 gone from 65.004 7.952), scan_enable_0_9_out (VIA56 gone from 69.18 23.888)

The new flops took their neighbours' scan input and scan enable nets,
whose old wiring reached M6 and M7, and those nets were routed anew. The
splice check held only M8, V8 and M9. A neighbour is now passed over when
either net has wiring above M5, the stage stops on any net routed anew
with such wiring (on the second pass it named ``_000044_`` and
``scan_enable_0_9_out``), and the splice check holds V5 to V9 and M6 to
M9. ECO 2 then takes 24 spare cells in nine groups, routes 54 nets anew
and extends two clock leaves, and changes M1 to M5 and V1 to V4 alone.

Sign-off
--------

======================  ===============  ===============================================
level                   final DEF        sign-off
======================  ===============  ===============================================
``dslash_tile``         59c9afa91795     OPEN, 27 passed, goals open
``dslash_tile_l5``      f9e7af37f9c6     OPEN, 27 passed, goals open
``dslash_tile_eco1``    acb9ea0e201b     OPEN, 28 passed, ``[frozen]`` 7 of 7, goals open
``dslash_tile_eco2``    53a6141bb526     OPEN, 29 passed, ``[frozen]`` 16 of 16, faults
                                         26 of 26, goals open
======================  ===============  ===============================================

The one item open at each level is the throughput goal::

   fail bench_lane_cycles_per_site: 285.3 (at most 264) [open]
   fail bench_lane_cycles_per_site: 289.78 (at most 264) [open]

Figures beside release 1.5 (run 37):

=================================  ===============  ===============  ===============  ===============
figure                             four lanes       five lanes       ECO 1            ECO 2
=================================  ===============  ===============  ===============  ===============
setup, worst (SS), 1.5 / 1.6       +12.2 / +30.6    +50.4 / +25.7    +11.3 / +28.1    +12.1 / +27.2
hold, worst (FF), 1.5 / 1.6        +7.0 / +8.0      +8.8 / +8.2      +7.1 / +7.9      +7.1 / +7.9
placed cells, 1.5 / 1.6            53,129 / 53,617  68,079 / 68,628  53,159 / 53,649  53,159 / 53,649
hold buffers, 1.5 / 1.6            1,390 / 1,613    1,472 / 1,496    1,394 / 1,618    1,394 / 1,618
power at TT (mW), 1.5 / 1.6        71.47 / 71.24    78.10 / 78.25    71.48 / 71.24    71.48 / 71.25
global route overflow, 1.6         0 (18)           0 (217)          --               --
=================================  ===============  ===============  ===============  ===============

The four-lane setup slack rose because the path from ``rst_n`` to the
projector's clock gate that bound release 1.4's layout is no longer the
worst; the new layout was not compared path by path. The hold buffers
rose by 223 at four lanes, most of them on the normalizer's paths
(458 against the SRAM inputs' 257).

The own checks passed at every level: scan shift through all eight
chains, the four-state check, the clock, cell and hold reports, the clock
budget, the floorplan checks, the equivalence proofs (EQUIVALENT at all
four) and, at the ECO 2 level, the window DRC: 41 windows judged, 14 new
markers, all of M4.S.5 (12) and M5.S.5 (2), which the start breaks 434
and 118 times in those windows and sign-off does not judge
(``runs/excerpts/38-drc-windows.txt``). Sign-off's draw at the ECO 2
level passed and printed the note that nothing fails under the 'tool:'
row, which stays, since its windows are drawn at random.

The ECO 1 level's bench passes 12 runs on the patched copies, and fails
on the RTL without ECO 1 in 2 runs, every error on SATURATED. The ECO 2
level's 16 runs pass, and 4 fail on ECO 1's RTL, every error on PERIODIC
or a periodic stream. The four-state simulator's run of the four-lane
bench (``make sim``) passes its 12 runs.

Clean checkout, CI and DRC draws
--------------------------------

A clean checkout of 8d0b742 with an empty ``build/`` ran ``make
signoff-levels`` in 5,723 s (``runs/excerpts/38-clean-rebuild.txt``). It
rebuilt all four final DEFs byte for byte equal to the ones above, gave
SIGNOFF OPEN at each level with the recorded figures equal (28, 28, 29
and 30 checks passed, the record among them, the throughput goal open),
and passed every own check, the four proofs EQUIVALENT and the window
DRC among them.

``.ci/run`` on a fresh clone of 8d0b742 with an empty ``HOME`` passed in
942 s, beside the clean-checkout run, and on a fresh clone of ffe6992
(the records on top) in 672 s on an idle machine.

Four more DRC draws a level (``signoff run signoff/LEVEL.toml --only drc
--seed N -j 3``, each with its own ``--out``) ran on the four- and
five-lane layouts (``runs/excerpts/38-drc-draws.txt``):

=========================  ============  ============
                           four lanes    five lanes
=========================  ============  ============
draws beyond sign-off      4             4
new windows, last draw     9             14
windows judged             193 of 425    241 of 486
with spare groups          44 of 68      61 of 96
violations                 0             0
=========================  ============  ============

Not run
-------

- No release run with ``--release``, since the throughput item is open
  at every level.
- No DRC draws beyond sign-off's at the two ECO levels. The stop rule of
  a draw adding fewer than five windows was not reached at the base
  levels.
- Releases 1.0 to 1.5 were not rebuilt.
