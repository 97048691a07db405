ECO 1 layout passes
===================

The ECO stages (``flow/eco1.tcl`` and ``flow/eco1_repair.tcl``) were run
three times on release 1.2's final four-lane database, whose DEF make
rebuilt unchanged (sha256 fb5683c8e67c, run 24's). Each pass took under two
minutes from the start database to the final files. The figures are the
flow's own, from ``build/dslash_tile_eco1/final/timing_summary.txt``.

=========================================  ===========  ===========  ===========  ===========
figure                                     release 1.2  pass 1       pass 2       pass 3 (kept)
=========================================  ===========  ===========  ===========  ===========
cells added by the edit                    --           25           25           26
hold ends that the repair reported         --           28           not kept     3
hold buffers added by the repair           --           32           6            5
worst hold before repair, FF (ps)          --           -4.4         +0.4         -1.0
setup, SS (ps)                             +41.6        +34.6        +34.6        +41.6
hold, FF (ps)                              +10.0        +10.0        +10.0        +10.1
=========================================  ===========  ===========  ===========  ===========

Pass 1
------

The repair timed the edited layout on an extraction made in the same
session from the database. That extraction gives other figures than the
one that the release's ECO round and final files make from the DEF: on
release 1.2's own database it put ``sites_q[8]``'s clock 6 ps earlier and
the hold of ``rdata_q[8]`` at +5.2 ps instead of +10.0 ps, with the 58 ps
clock-port reserve. The repair therefore reported 28 ends, almost all the
register file's read data from ``clk``, and its 32 buffers mended paths
that had not changed. We did not trace which of the two extractions is
nearer sign-off's. Setup fell by 7 ps, on the clock gate of the round-up
stage from ``rst_n``, because the new SATURATED gate loaded the ``rst_n``
port's buffer, the root of the whole reset tree.

Pass 2
------

The edited layout's DEF is now extracted as the final files are, and the
repair reads that SPEF. The worst hold end before repair was +0.4 ps, and
the repair added 6 buffers (its log was not kept). The clock leaves
that the new flops join now keep their wires, and the router only adds
the branch to the new pin; the figures did not move, and sign-off's
routing check later found no open. Setup was still 7 ps short of the
release's, from the ``rst_n`` load.

Pass 3
------

SATURATED's gate takes its reset from FRAMING's own gate, a NOR2 whose
other input is the active-high reset, found by query. Setup is back to the
release's +41.6 ps. The repair reported 3 ends and added 5 hold cells,
each on an end of its own:

- two on the new paths, the read of bit 2 into ``rdata_q[2]`` and the
  clear request into ``clear_saturated_q``;
- ``rdata_q[8]``, whose ``clk``-to-``cfg_clk`` hold stood exactly at the
  published 58 ps in release 1.2, and which the new clock sinks moved by a
  few tenths of a picosecond;
- ``u_input.low_q[31]``'s scan input, at exactly 10.0 ps in release 1.2;
- ``u_normalize.value_q[43]``, in the normalizer beside the rerouted
  overflow marks.

Not checked here
----------------

The passes were judged by the flow's timing. Sign-off, the scan shift and
the equivalence proofs of the kept layout are in run 27.
