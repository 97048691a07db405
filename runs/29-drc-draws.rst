DRC draws on releases 1.2 and 1.3
=================================

Sign-off's DRC runs the kit's deck on a fifth of the die's windows in each
run (85 of the four-lane die's 425, 98 of the five-lane die's 486). Beside
the ECO work we ran ``signoff run signoff/LEVEL.toml --only drc --seed N``,
each with its own ``--out`` and three threads, on release 1.2's layouts of
both levels and on the ECO level's layout of run 28. The first draw of each
level is that of a whole run: release 1.2's release run (run 25's layouts,
final DEF sha256 fb5683c8e67c and 5a023aa1d1ed, which make rebuilt
unchanged) and run 28's recorded sign-off (248d379a6149).
``scripts/drc_windows.py`` finds each draw's windows from its clips, and its
output is in ``runs/excerpts/29-drc-windows.txt``.

======================  ========  ==========================  ===============  ============
level                   draws     new windows, draw by draw   windows judged   violations
======================  ========  ==========================  ===============  ============
``dslash_tile``         5         85, 48, 29, 19, 13          194 of 425       0
``dslash_tile_l5``      5         98, 57, 46, 30, 20          251 of 486       0
``dslash_tile_eco1``    4         85, 44, 32, 17              178 of 425       0
======================  ========  ==========================  ===============  ============

- Every draw passed. Each found 83,105 to 98,298 markers in the 13 rules
  (14 in one five-lane draw) that stock blocks break too, and none outside
  them.
- The draws were stopped before one added fewer than five new windows,
  because the release runs of run 30 needed the machine. Each of the
  seeded draws took 33 to 57 minutes beside other runs. The stop rule was not reached at any level.
- Windows not judged at four lanes: 55 with logic cells, 47 with fill,
  decaps and taps only, and 129 over the SRAM macros with no cell of their
  own. At five lanes 72, 32 and 131. At the ECO level 71, 47 and 129.
- The ECO's 31 new cells lie in 14 windows, of which 11 were judged. The
  windows (5,12), (8,0) and (9,0) were not.

The DRC of the windows not judged stays open at every level. Detailed
routing ended with no violation of the router's own rules over the whole
die at every level, which is the router's check, not the kit's deck.
