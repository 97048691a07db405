Release 1.5
===========

A clean checkout of 2814792 with an empty ``build/`` ran ``make
signoff-levels SIGNOFF_FLAGS=--release``. It rebuilt all four levels from
synthesis, the ECO 1 stages and the ECO 2 stage, and signed off each with
the release bars, the lock and the record in 6,776 s
(``runs/excerpts/37-release.txt``).

======================  ===============  =====================  ================
level                   final DEF        equal to               sign-off
======================  ===============  =====================  ================
``dslash_tile``         9615d31df4b6     release 1.4 (run 35)   PASS, 29 checks
``dslash_tile_l5``      3e3951b735cb     release 1.4 (run 35)   PASS, 29 checks
``dslash_tile_eco1``    fc5e62bbd079     release 1.4 (run 35)   PASS, 30 checks
``dslash_tile_eco2``    5791cccddd01     run 36                 PASS, 31 checks
======================  ===============  =====================  ================

Each level's figures lie within the record, and the own checks passed at
every level: scan shift through all eight chains, the four-state check,
the clock, cell and hold reports, the clock budget, the floorplan checks,
the equivalence proofs (EQUIVALENT at all four) and, at the ECO 2 level,
the window DRC (32 windows, no new marker outside the rules that the
start breaks, 868 s with 6 jobs). Sign-off printed one note at the ECO 2
level::

   note: nothing fails under the pending row dslash_tile_eco2:drc:eco_windows

The row stays, because sign-off's DRC passed on its random draw and the
windows that it did not draw are judged by the own check alone.

In the clean checkout the ECO 2 stages took 1 min 41 s from the start
database to the GDS: the edit 6 s, the routing session 5 s, the splice
and its checks 7 s, the database, extraction and clock budget 24 s, the
final files 8 s and the GDS 51 s.

CI
--

``.ci/run`` on a fresh clone of 2814792 with an empty ``HOME`` passed in
926 s on an otherwise idle machine. Both ECO levels' checks run beside
the rest of CI, and ECO 2's (the patched model's check, sign-off's lock,
design and bench checks, the bench on ECO 1's RTL and the four-state
check) took 73 s alone. An earlier clone of the same commit, run beside
the release run and the damaged window DRC, also passed, in 1,332 s.
