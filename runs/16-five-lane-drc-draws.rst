DRC draws at five lanes
=======================

Sign-off's DRC runs the kit's deck on 98 of the derivative's 486 windows
(18 x 27 windows of 9.67 x 9.68 um) in each run, and run 14's draw judged
only those. As in run 09 for four lanes, we ran ``signoff run
signoff/dslash_tile_l5.toml --only drc --seed N``, each with its own
``--out``, four at a time with three threads each, on the layout of run 14
(final DEF sha256 aca649247372). The rebuild from a clean checkout in run
17 gave the same DEF byte for byte, so the draws judge the released
layout. ``scripts/drc_windows.py`` finds each draw's windows from its
clips, and its output is in ``runs/excerpts/16-drc-windows.txt``, with the
draws in the order they ended.

- Every draw passed with no violation. Each found 95,225 to 100,147
  markers in the 14 rules that stock blocks break too, and none outside
  them, so nothing needed a fix.
- Seeds 1 to 9, 1001 and 1002 made 11 draws beside run 14's. The new
  windows a draw added fell from 58 to 4, and the tenth draw to end (seed
  8) added 4, below the bar of five. The two that ended after it added 8
  and 5, and four draws still under way then (seeds 10 to 12 and 1003)
  were stopped and not counted.
- Together the draws judged 311 of the 486 windows.
- 175 windows were never drawn: 119 over the SRAM macros with no cell of
  their own, 29 in rows of fill, decaps and taps only (most along the west
  edge south of the input pins and along the south edge) and 27 with
  logic cells.

Each draw took 35 to 55 minutes on a machine shared with the rebuild of
both levels. The draws favour windows with logic, so covering the rest
would take many more, and the DRC of those 175 windows stays open.
Detailed routing ended with no violation of the router's own rules over
the whole die. That is the router's check, not the kit's deck.
