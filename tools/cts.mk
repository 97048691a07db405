# The tree builder's own bound on skew, so that it spends none on data
# paths. Port registers are re-hung near the mean by cts.tcl, and held to
# 20 ps of it on the routed extraction by skew.tcl.
CTS_ARGS ?= -max_skew 30
export CTS_ARGS
