DRC draws on release 1.4
========================

Sign-off's DRC check runs the kit's deck on 85 windows of the four-lane
die (98 of the five-lane one), drawn at random, 10 um a side at most.
Each draw of ``signoff run signoff/LEVEL.toml --only drc --seed N -j 3``
with its own ``--out`` judges another sample of the release layouts
(final DEF sha256 9615d31df4b6, 3e3951b735cb and fc5e62bbd079). They ran
in the background from the end of each level's sign-off (runs 32 and 33)
beside the release runs, one worker a level. ``scripts/drc_windows.py``
maps each report's window clips back to the die and counts the windows
judged, with those that hold spare groups and the ECO's cells counted
apart (``runs/excerpts/34-drc-windows.txt``). The release runs drew the
same windows as the sign-offs, so they add none.

=========================  ============  ============  ============
                           four lanes    five lanes    ECO 1
=========================  ============  ============  ============
draws beyond sign-off      5             4             3
new windows, last draw     11            19            18
windows judged             202 of 425    249 of 486    179 of 425
with spare groups          48 of 68      66 of 96      43 of 68
with the ECO's cells       --            --            11 of 14
violations                 0             0             0
=========================  ============  ============  ============

No draw found a violation. The draws were stopped after these so that the
release runs and CI could finish in the session, while the last draws
still added 11 to 19 windows each. The stop rule, a draw that adds fewer
than five, was reached at no level.

Not judged
----------

At four lanes 61 windows with logic cells, 34 with fill, decaps and taps
only and 128 over the macros were not judged; at five lanes 83, 23 and
131; at the ECO level 83, 34 and 129. Among them are 20 and 30 windows
with spare groups and 3 with the ECO's cells. The windows are listed in
the excerpt.
