Release 1.0
===========

Release 1.0 is commit 2a773d7, whose flow is that of run 09. Two runs
judge it.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of 2a773d7, with an empty ``build/``,
rebuilt the layout from synthesis, wrote and read back every view, and ran
the whole sign-off and the project's own checks
(``runs/excerpts/10-clean-rebuild.txt``). It took 43 minutes (2,598
s) while other runs shared the machine. The skew stage moved the same 22
pins as in run 09, and every figure equalled the recorded ones:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    scan shift: 8 chains of 1330 flops at most, 256 bits each, all passed
    port registers beyond 30 of their clock's mean: 0
    placed cells 59438, +18.9% against the planned 50000

The clone lies outside the project's usual place, so sign-off found no lock
to compare with there. The lock was compared in the release run.

Release run
-----------

``signoff run signoff/dslash_tile.toml --release`` on the layout of run 09,
with the release bars. Its verdict lines are in
``runs/excerpts/10-release.txt``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending, the lock matched, and the recorded figures were
equal. It printed the notes of run 09 again: typical-only SRAM views,
19 compare points resting on random cycles, the two surviving mutants, and
the drc deck on 85 of 425 windows.

``make ci`` passed in a fresh clone of 2a773d7 with an empty home folder in
17 minutes (1,014 s), on a machine shared with the rebuild.
