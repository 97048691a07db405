Runs
====

One row for each run that decided something. Timing is at SS with 5%
derates and 30 ps setup uncertainty; hold at FF once clock trees exist.

====  ==================  ==============  ========  =======  ========  ========  =====  ===============
run   commit              stage reached   WNS (ps)  TNS      hold      overflow  DRC    area (um2)
====  ==================  ==============  ========  =======  ========  ========  =====  ===============
01    205595f             synthesis       -137 *    --       --        --        --     6,903 cells
02    205595f             placement       +71.0     0        --        --        --     22,314 with macros
03    afb7b3b             routing         +74.0     0        +6.3      0 (86)    62     --
04    270b867             sign-off        +34.2     0        +7.5      0 (40)    0      9,005 cells
05    056307b             routing ×3      +27.9 **  0        +6.9 **   0         0      --
06    31543e3             sign-off        +39.7     0        +6.8      0 (38)    0      9,011 cells
07    f4cb64b             sign-off        +43.1     0        +6.5      0         0      9,169 cells
08    c7847b0             sign-off        +43.1     0        +9.4      0         0      9,204 cells
09    637a3b4             sign-off        +37.8     0        +9.3      0 (62)    0      9,293 cells
10    2a773d7             release         +37.8     0        +9.3      0 (62)    0      9,293 cells
11    03e6168             RTL, 3 to 5     --        --       --        --        --     60,073 cells at 5
12    f5b050d             sign-off, l5    +43.5     0        +6.4      0 (221)   0      12,230 cells
13    079e23d             sign-off        +37.8     0        +9.3      0 (62)    0      9,293 cells
14    96af1d6             sign-off, l5    +43.5     0        +6.4      0 (221)   0      12,230 cells
15    c9b6662             proof, views    --        --       --        --        --     --
16    e01e40f             DRC draws, l5   --        --       --        --        0      --
17    e01e40f             release 1.1     +43.5     0        +6.4      0 (221)   0      12,230 cells
18    e01e40f             hold origins    --        --       --        --        --     --
19    153ca3e+            routing         +34.2 **  0        +9.9 **   0         0      --
20    3d17305+            trials          --        --       --        --        --     --
21    3d17305+            sign-off        +33.0     0        +0.2      0         0      8,643 cells
22    3d17305+            routing ×2      +22.5 **  0        +6.0 **   0         0      --
23    dbdfecd             sign-off        +48.5     0        +1.8      0 (68)    0      8,660 cells
24    542fe43             sign-off ×2     +48.5     0        +5.7      0 (68)    0      8,679 cells
25    5c190c0             release 1.2     +48.5     0        +5.7      0 (68)    0      8,679 cells
26    d9c9f91+            ECO stages ×3   +41.6 **  0        +10.1 **  --        --     --
27    a4a6243             ECO bench       --        --       --        --        --     --
28    ee915ec+            sign-off, ECO   +48.5     0        +5.7      --        0      8,683 cells
29    068fa31             DRC draws       --        --       --        --        0      --
30    068fa31             release 1.3     +48.5     0        +5.7      --        0      8,683 cells
31    ce670cf+            layout, trials  +6.3 **   0        +9.9 **   0         --     --
32    ce670cf             sign-off ×2     +12.2     0        +7.0      0         0      8,790 cells
33    c7d2afe             sign-off, ECO   +11.3     0        +7.1      --        0      8,794 cells
34    aab79bb             DRC draws       --        --       --        --        0      --
35    aab79bb             release 1.4     +12.2     0        +7.0      0         0      8,790 cells
36    bedf92c             ECO 2 sign-off  +12.1     0        +7.1      --        0      8,794 cells
37    2814792             release 1.5     +12.2     0        +7.0      0         0      8,790 cells
38    74ec83e             sign-off ×4     +30.6     0        +8.0      0 (18)    0      8,811 cells
====  ==================  ==============  ========  =======  ========  ========  =====  ===============

Run 11 is the lane-count parameter, the bench at three, four and five
lanes and synthesis at each count. Run 12 is the five-lane level
``dslash_tile_l5``; the others are ``dslash_tile``. Run 13 is release
1.0's layout signed off again after the lane-count parameter, and run 14
the derivative's signed off at its RTL freeze, also ``dslash_tile_l5``.
Run 15 is the equivalence proof of the placed five-lane netlist and the
shift-mode timing models of both levels, on the layouts of runs 13 and 14.
Run 16 is twelve DRC draws on the derivative's layout of run 14.
Run 17 is release 1.1: both levels rebuilt from a clean checkout and
signed off, and the derivative's release run, whose figures the row gives
(the four-lane figures equal run 13's).

Run 18 sorts release 1.1's hold buffers at both levels by origin. Runs
19 to 24 recover them: 19 puts the scan chains in clock-leaf order, 20
judges the clock-tree stage's causes by trial, 21 signs off the four-lane
layout of those settings, 22 raises the ECO round's hold margin and finds
the clock-port budget shrunk, 23 signs off the four-lane layout with the
budget restored and raises the margin again, and 24 signs off both levels;
its row gives the four-lane figures, and the five-lane ones are in its
record. Run 25 is release 1.2: both levels rebuilt from a clean checkout
and signed off with every figure equal to run 24's, and the release runs.

Runs 26 to 30 are ECO 1, the level ``dslash_tile_eco1``: 26 the three
passes of the ECO stages on release 1.2's database, 27 the model and
bench patches with the bench failing on release 1.2's RTL, 28 the ECO's
sign-off and own checks, 29 DRC draws on the layouts of release 1.2 and of
the ECO, and 30 release 1.3, all three levels rebuilt from a clean
checkout. The ECO rows give the ECO level's figures; global routing is
not run again by the ECO, so it has no overflow figure.

Runs 31 to 35 are release 1.4, the base revision with spare cells: 31
the first layouts of both levels and the trials of the macros' clock
buffers, 32 the sign-off of both levels with their figures renewed (the
row gives four lanes; five lanes are in its record), 33 ECO 1 made again on
the new four-lane database, 34 DRC draws on all three levels, and 35 the
release, all three levels rebuilt from a clean checkout.

Run 36 is ECO 2 on ``dslash_tile_eco2``, made in the metal masks alone
with spare cells on the ECO 1 level's final database, and its sign-off.
Run 37 is release 1.5, all four levels rebuilt and signed off from a clean
checkout (the row gives four lanes), with CI on a fresh clone.
Run 38 is release 1.6, the normalizer repair: all four levels laid out
again and signed off, SIGNOFF OPEN with the throughput goal missed (the row
gives four lanes).

A commit marked + is the working tree after it, with the change that the
run's record describes.

\* synthesis's own estimate of the layout, before any repair.
\*\* the router's own extraction, best of the three attempts.

From run 03 on, WNS and hold are sign-off's worst over both modes and both
corners (hold at FF binds) unless marked. Overflow counts gcell edges short
of physical tracks after global routing; in parentheses, edges over the
router's adjusted capacity. DRC counts the router's violations after
detailed routing. Area is from run 03 on the standard-cell area without
fill, taps and decaps.
