Runs
====

One row for each run that decided something. Timing is at SS with 5%
derates and 30 ps setup uncertainty; hold at FF once clock trees exist.

====  ==================  ==============  ========  =======  ========  ========  =====  ===============
run   commit              stage reached   WNS (ps)  TNS      hold      overflow  DRC    area (um2)
====  ==================  ==============  ========  =======  ========  ========  =====  ===============
01    205595f             synthesis       -137 *    --       --        --        --     6,903 cells
02    205595f             placement       +71.0     0        --        --        --     22,314 with macros
====  ==================  ==============  ========  =======  ========  ========  =====  ===============

\* synthesis's own estimate of the layout, before any repair.
