Release 1.1
===========

Release 1.1 is commit e01e40f. Two runs judge it.

Rebuild from a clean checkout
-----------------------------

``make signoff-levels`` in a fresh clone of e01e40f, with an empty
``build/``, rebuilt both levels from synthesis, wrote and read back every
view, shift-mode models included, and ran the whole sign-off and the
project's own checks at each level, the equivalence proof of the placed
netlist among them (``runs/excerpts/17-clean-rebuild.txt``). It took 82
minutes (4,927 s), with the DRC draws of run 16 sharing the machine.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile_l5: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF of each level equals the one recorded before byte for byte:
the four-lane one that of release 1.0 (runs 09 and 13), the derivative's
that of runs 12 and 14, so every figure is unchanged and the DRC draws of
run 16 judge this layout. The derivative's outline goal (at most 45,502
um2) was met at 45,501.7 um2. The own checks passed at both levels:

==========================  ==========================  ==========================
check                       ``dslash_tile``             ``dslash_tile_l5``
==========================  ==========================  ==========================
scan shift                  8 chains of 1,330 flops at  8 chains of 1,703 flops at
                            most, all passed            most, all passed
port registers beyond 30    0                           0
ps of the mean
placed cells                59,438 (-0.9% against       78,643 (+0.8% against
                            60,000)                     78,000)
four-state check            passed                      passed
floorplan check             frozen outline held         frozen outline held, lane
                                                        4's 2,499 cells in its box
equivalence, placed         proven                      proven
netlist
==========================  ==========================  ==========================

The clone lies outside the project's usual place, so sign-off had no lock
to compare with there. The lock was compared in the release run.

Release run
-----------

``signoff run signoff/dslash_tile_l5.toml --release`` on the derivative's
layout in the project's own build, equal byte for byte to the clean
rebuild's, with the release bars, at commit e01e40f. It took 1,539 s. Its
verdict lines are in ``runs/excerpts/17-release.txt``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile_l5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending, the lock matched, the outline goal was met and every
recorded figure was equal. The notes are those of run 14: typical-only
SRAM views, one DRC draw of 98 windows (run 16 judged 311), 59 compare
points of the RTL check on random cycles, and the three surviving
mutants, now at ``rtl/dslash_gather.sv`` line 126 and ``rtl/dslash_link.sv``
line 332 of the frozen RTL.

CI
--

``.ci/run`` in a fresh clone of e01e40f with an empty ``HOME``, on an
otherwise idle machine, passed in 1,203 s, 3 s over the 20-minute aim.
The five-lane steps took about 10 minutes of it:

==========================================  ========
step                                        time (s)
==========================================  ========
sign-off's bench, coverage and mutants      167
runs beyond them, figures, normalizer,      73
256-slice stream, four-state check
synthesis, placement, floorplan check       75
equivalence proof                           32
early sign-off of the placed DEF            245
==========================================  ========

The early sign-off, the slowest, moved out of CI to ``make early-levels``
at commit bffbdb6. A fresh clone of that commit then passed ``.ci/run`` in
1,050 s (17.5 minutes) with an empty ``HOME``. ``make early-levels`` on
the main build gave SIGNOFF PARTIAL with 5 checks passed at each level, in
7.4 minutes.

Left open
---------

- The four-lane block has no release run of its own in 1.1, since its
  layout and record are release 1.0's (run 10). The clean rebuild above
  signs it off again.
- DRC of the windows that no draw reached, at both levels (runs 09 and 16).
