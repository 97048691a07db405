Release 1.0
===========

Release 1.0 is commit 2a773d7, whose flow is that of run 09. Two runs
judge it.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of 2a773d7, with an empty ``build/``,
rebuilt the layout from synthesis, wrote and read back every view, and ran
the whole sign-off and the project's own checks
(``runs/excerpts/10-clean-rebuild.txt``). It took 43 minutes (2,598
s) while other runs shared the machine. The skew stage moved the same 22
pins as in run 09, and every figure equalled the recorded ones:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    scan shift: 8 chains of 1330 flops at most, 256 bits each, all passed
    port registers beyond 30 of their clock's mean: 0
    placed cells 59438, +18.9% against the planned 50000

The views were written and read back in the same rebuild, among them::

    lef: ok   outline 164.592 x 247.320 um at (0, 0), frozen die 164.592 x 247.320 um
    lef: ok   324 signal pins, off their edge: 0
    liberty ss: ok   179 inputs with setup and hold, 115 outputs with clock-to-output arcs, 0 on the other clock
    liberty ff: ok   ff hold at the port registers: worst 35.7 ps at cfg_bresp[1]
    netlist: ok   dslash_tile.spef: 63834 nets, the netlist 63834 (63939 less 105 without a load)
    gds: ok   outline (0,0;164.592,247.32), LEF (0,0;164.592,247.32)

Only ``scan_en``, held low in the functional mode, and the 27 unread bits
of ``cfg_wdata`` and ``cfg_wstrb`` have no arc. ``make
check-views-damaged``, run on the layout of run 09, failed each read-back
on its damaged copy (a pin moved to the wrong edge, a port without arcs, an
unknown cell, a SPEF cut in half, a port without its delay, an outline 1 um
narrower) and so passed. The Liberty check times the block on ideal clocks,
so its port figures assume a top tree balanced to the block's insertion
delays, and arcs that touch the SRAMs rest on their typical-only views.

The clone lies outside the project's usual place, so sign-off found no lock
to compare with there. The lock was compared in the release run.

Release run
-----------

``signoff run signoff/dslash_tile.toml --release`` on the layout of run 09,
with the release bars. Its verdict lines are in
``runs/excerpts/10-release.txt``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dslash_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending, the lock matched, and the recorded figures were
equal. It printed the notes of run 09 again: typical-only SRAM views,
19 compare points resting on random cycles, the two surviving mutants, and
the drc deck on 85 of 425 windows.

``make ci`` passed in a fresh clone of 2a773d7 with an empty home folder in
17 minutes (1,014 s), on a machine shared with the rebuild.
