Port-register skew
==================

The plan keeps every register on a port path within 30 ps of its clock's
mean arrival. Sign-off's clocks check passed on run 04, but the project's
own measurement (``make clock-report``, from the routed DEF and its
extraction) found 8 port registers beyond 30 ps at SS.

Cause: after the tree, ``flow/cts.tcl`` moves a late port register, or the
clock gate in front of it, to the ungated tree net that brings it nearest
the mean. It judges lateness on global routes, and detailed routing then
moves the arrivals by up to about 13 ps, mostly in the crowded spine, so
registers that sat just inside the threshold ended outside 30 ps.

Three attempts, each a whole run from the clock tree to the extracted
layout (same placement):

=========================  =====  =============  ========================
re-hang threshold at       moved  beyond 30 ps   worst at SS
global route                      at SS
=========================  =====  =============  ========================
20 ps (run 04)             7      8              +33.2 ps, owed_copy[12]
12 ps                      20     4              +31.0 ps, u_bank0.read_q
6 ps                       24     2              +30.2 ps, u_bank0.read_q
=========================  =====  =============  ========================

At FF every port register lay within 21 ps. Setup and hold stayed met in
all three (6 ps: SS setup +27.9 ps, hold +28.4 ps; FF setup +234.1 ps, hold
+6.9 ps, by the router's own extraction), and detailed routing ended with
no violation each time.

We keep the 6 ps threshold. Two registers remain 0.2 ps over, the wrapper
flags of the north-west bank, whose clock comes through the spine. The
miss stays listed in ``signoff/pending`` under ``port_register_skew``. The
next step would be an ECO that moves these two clock pins on the routed
database, judged on its extraction.
