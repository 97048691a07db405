Release 1.2
===========

Release 1.2 is commit 5c190c0. Three runs judge it.

Clean rebuild
-------------

``make signoff-levels`` in a fresh clone of 5c190c0, with an empty
``HOME``, took 3,169 s (``runs/excerpts/25-clean-rebuild.txt``). At each
level the sign-off command gave SIGNOFF PASS with 28 checks and ``record
16 of 16 items passed``, every figure equal to run 24's. The lock check
has no lock to compare outside the project's place, so it was not
applicable there. The own checks passed:

- the scan shift through all eight chains (1,330 and 1,703 flops at most);
- the four-state check;
- the clock report (no port register beyond 30 ps of the mean);
- the cell report (52,308 and 66,926 placed cells);
- the hold report (433 and 699 on scan hops);
- the floorplan check (0 failed);
- the equivalence proof (EQUIVALENT, certificate checked).

Both final DEFs equal run 24's byte for byte (sha256 fb5683c8e67c at four
lanes and 5a023aa1d1ed at five).

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` ran in the project's place on
run 24's build of each level, which is the same layout
(``runs/excerpts/25-release.txt``):

- ``dslash_tile``: ``SIGNOFF PASS dslash_tile: 29 passed``, with the lock
  check passed (3 of 3), ``goals 3 of 3`` and ``record 16 of 16``.
- ``dslash_tile_l5``: ``SIGNOFF PASS dslash_tile_l5: 29 passed``, with the
  lock check passed, ``goals 3 of 3`` (the outline goal among them) and
  ``record 16 of 16``.

Nothing is pending at either level.

CI
--

``bash .ci/run`` on a fresh clone of 5c190c0 with an empty ``HOME`` passed
in 1,090 s, on a machine shared with the clean rebuild
(``runs/excerpts/25-ci.txt``). It includes the damaged-copy check of lane
4's bank assertion.
