# The tree builder's own bound on skew, so that it spends none on data
# paths. Port registers are re-hung near the mean by cts.tcl. Tighter
# bounds (20 ps) gave more hold buffers, not fewer (run 20).
CTS_ARGS ?= -max_skew 30
export CTS_ARGS

# Hold repair mends the ends under its margin and leaves the ends that meet
# it as they are. Without this option it also pads narrowly met ends: at
# release 1.1's four-lane ECO round that was 583 buffers for 4 failing ends.
HOLD_REPAIR_ARGS ?= -hold_missed_only
export HOLD_REPAIR_ARGS
