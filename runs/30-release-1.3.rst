Release 1.3
===========

Release 1.3 is commit 068fa31. Three runs judge it.

Clean rebuild
-------------

In a fresh clone of 068fa31 we first timed the two ways to the ECO's
layout, then ran ``make signoff-levels``
(``runs/excerpts/30-clean-rebuild.txt``):

- ``make LEVEL=dslash_tile final``, the four-lane flow from synthesis to
  the final files and GDS, took 4 min 42 s.
- ``make LEVEL=dslash_tile_eco1 final``, the ECO from release 1.2's final
  database to its final files and GDS, took 1 min 51 s, the patches and the
  two ECO stages included. The four-lane level was up to date, and make
  did nothing there.
- Both final DEFs equal the runs' in the project's place byte for byte:
  fb5683c8e67c at four lanes (run 24's, so the ECO starts from release
  1.2's database) and 248d379a6149 for the ECO (run 28's).

``make signoff-levels`` then signed off all three levels in turn in
107 min, beside DRC draws (run 29). Each gave SIGNOFF PASS with its record
equal (``record 16 of 16 items passed``): 28 checks at ``dslash_tile`` and
``dslash_tile_l5``, and 29 at ``dslash_tile_eco1``, whose ``[frozen]``
check compared it with the four-lane level built beside it. The lock check
has no lock outside the project's place, so it was not applicable there.
The own checks passed at every level:

- the scan shift through all eight chains (1,330, 1,703 and 1,332 flops
  at most);
- the four-state check, on the patched copies at the ECO level;
- the clock report (no port register beyond 30 ps of the mean);
- the cell report (52,308, 66,926 and 52,339 placed cells);
- the hold report (433, 699 and 434 on scan hops);
- the floorplan check;
- the equivalence proof (EQUIVALENT, certificate checked), at the ECO
  level of its final netlist against the patched RTL.

From the start database to a signed-off GDS the ECO takes its 1 min 51 s
and one sign-off of 32 min (run 28), against 4 min 42 s and a sign-off of
about the same length for a rebuild of the four-lane block; at this size
the sign-off, not the layout, sets the time.

Release run
-----------

``signoff run signoff/dslash_tile_eco1.toml --release`` ran in the
project's place on run 28's build, which is the same layout
(``runs/excerpts/30-release.txt``): ``SIGNOFF PASS dslash_tile_eco1: 30
passed``, with the lock check passed (3 of 3), ``frozen 7 of 7``, ``goals
3 of 3`` and ``record 16 of 16``. Nothing is pending at the ECO level.

CI
--

``HOME=$(mktemp -d) bash .ci/run`` on a fresh clone of fc68647 passed in
1,126 s with nothing else running. That commit is the release commit with
two more after it: CI's model check of the ECO level run beside its
sign-off checks, and run 29's record
(``runs/excerpts/30-ci.txt``)::

    ci passed: model-check unit long signoff-bench xcheck ci-flow ci-l5 check-port-assertions check-bank-target-damaged ci-levels ci-eco1

A first CI run on a fresh clone of 068fa31, beside the clean rebuild and
three DRC draws, passed in 1,565 s. The ECO's part then took 108 s, and
running its model check beside sign-off's bench checks brought it to
57 s (commit e147671).
