Release 1.4
===========

Release 1.4 is commit aab79bb.

Clean rebuild and release runs
------------------------------

In a fresh clone of aab79bb, with the lock beside it as in the project's
place, we built the three levels and then ran ``make signoff-levels
SIGNOFF_FLAGS=--release``, which signs off each level with the release
bars and runs its own checks (``runs/excerpts/35-release.txt``):

- ``make LEVEL=dslash_tile final``, synthesis to GDS, took 4 min 25 s,
  beside the five-lane flow (5 min 46 s) and DRC draws.
- ``make LEVEL=dslash_tile_eco1 final``, the ECO from the four-lane final
  database to its GDS, took 1 min 55 s.
- The three final DEFs equal those of runs 32 and 33 byte for byte:
  9615d31df4b6 (four lanes), 3e3951b735cb (five lanes) and fc5e62bbd079
  (ECO 1).

``make signoff-levels SIGNOFF_FLAGS=--release`` then ran the three
release sign-offs in turn in 102 min, beside DRC draws (run 34). Each gave
SIGNOFF PASS with the lock check passed (3 of 3) and its record equal
(``record 16 of 16``): 29 checks at ``dslash_tile`` and
``dslash_tile_l5``, and 30 at ``dslash_tile_eco1``, whose ``[frozen]``
check compared it with the four-lane level built beside it. Nothing is
pending at any level. The own checks passed at every level:

- the scan shift through all eight chains (1,330, 1,703 and 1,332 flops
  at most);
- the four-state check, on the patched copies at the ECO level;
- the clock report (no port register beyond 30 ps of the mean) and the
  clock budget (77.9 / 35.4, 73.4 / 44.4 and 68.2 / 35.4 ps against the
  published 58 / 35, 56 / 39 and 58 / 35);
- the cell report (53,129, 68,079 and 53,159 placed cells);
- the hold report (415, 557 and 415 on scan hops);
- the floorplan check of the placed and the final DEF, spares included;
- the equivalence proof (EQUIVALENT), at the ECO level of its final
  netlist against the patched RTL.

The lock check compares the project with the lock beside the project's
folder; the clone was given the same neighbour, which the repository does
not need for its build.

Earlier releases
----------------

Release 1.0's sources, taken from 2a773d7 into an empty folder, synthesize
to a four-lane netlist equal to this tree's byte for byte (``make
compare-release``). The same holds for releases 1.1 (e01e40f), 1.2
(5c190c0) and 1.3 (068fa31) at both levels, each synthesized from its
commit into an empty build. Their layouts were not rebuilt in this run.

CI
--

``.ci/run`` with an empty ``HOME`` on a fresh clone passed twice. On
4f846b4, two commits after the release, it took 1,354 s, beside two DRC
draws for most of the run, over the 20-minute aim: the extended ``make
check-spares-damaged`` ran its seven damaged copies one after another. With
the copies checked side by side (b258085) it took 1,144 s with nothing
else running. The release commit's own CI was not timed.

After the release commit
------------------------

Two commits after aab79bb make more of the project's own checks seen to
fail: ``make check-spares-damaged`` also moves a spare, unties an input,
loads an output and puts a spare flop's clock on ``cfg_clk``, and the
floorplan check's clock rule counts the clock ports' own nets, which
carry the clocks before the tree is built. ``make
check-clock-budget-damaged`` shows the clock-budget check failing against
bounds of 200 ps. None of them changes a layout.
