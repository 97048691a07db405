ECO 1 model and bench
=====================

The model patch (``eco/model.patch``) gives each result a ``saturated``
flag, set in ``normalize()`` when some value rounds outside [-32767,
32767] and is clamped. That happens only at output exponent 255, by an
overflow or by a round-up to 32768 or -32768 that the ceiling refused.
``gen_cases`` writes the flags of every case as ``NAME.sat.hex``, one digit
a site, and the patch carries them, since ``model.check`` compares the
committed cases with a fresh run. It also adds the case ``saturation``: one
slice of 32 sites, 25 at exponent 255 and 17 of those clamped, with
overflow of both signs, refused round-ups of +-0x7FFF.8 and +-0x7FFF.E and
-2^31. The results at 255 that are not clamped include a raised shift that
stands, +-0x7FFF.7C and exactly 0x7FFF, and the case also has zero results
at emax 255 and a round-up below the ceiling. ``python3 -m model.check`` in
the ECO's copy prints MODEL CHECK PASS.

New checks in the bench
-----------------------

The bench patch (``eco/tb.patch``) models the bit after every ``clk``
edge. A site sets it at the edge that ends its rounding stage, two
unstalled cycles before its first result beat. A STATUS write of bit 2
that completes at edge e clears it at e + 1, where a set in that cycle
wins, and ``rst_n`` clears it and drops the results in flight. Every
STATUS read in every run checks bit 2 against the model, the reads with
mask 0x3 included. While a stream runs, a second AXI4-Lite process reads
STATUS at random times, now and then on the edge of a clear, and clears the
bit when it is set. It draws from its own random sequence, so the release's
stall plans are unchanged. The new test ``saturation`` runs the case
without stalls and places accesses on exact edges:

==============  ================================================================
site            step
==============  ================================================================
0 to 3          read one edge after the setting edge (new value) and on it (old)
5               clear acting in the setting cycle, so the set wins
7               clear on the setting edge: cleared, and a read on that edge
                returns it still set
9               read and clear on one edge
11              ``res_hold`` for 6 cycles over the rounding stage, which moves
                the setting edge by 6
13              held 10 cycles after its rounding stage and cleared meanwhile,
                which must not set it again
15              writes of 0, 1 and 2 (FRAMING clears alone), 0xFFFFFFFB, bit 2
                without strobe 0, and bit 2 to CLEAR, 0x09 and SITES
19, 21          ``rst_n`` alone with the bit set and site 21 in flight, a read on
                the edge after the first edge sampling ``rst_n`` low, and STATUS
                during the reset
after rst_n     read and clear valid in the first cycle after the release, then
                the stream sets the bit again
cfg_rst_n       a clear whose handshake meets the first edge sampling
                ``cfg_rst_n`` low (lost), read and clear in the first cycle after
                the release, and a second ``cfg_rst_n`` across a setting edge
==============  ================================================================

The run then repeats the case with the directed stall plan and with the
densest random plan. A design description has twelve runs at most, so
``+test=saturation`` takes the place of ``+test=twostreams`` at the ECO
level. Back-to-back streams stay covered by the three streams of
``extremes``, which ``+test=boundary`` runs.

Runs
----

``make eco1-bench`` (Verilator) and ``make eco1-sim`` (the simulator, four
states) passed all twelve runs on the patched copies. ``make
eco1-bench-unpatched`` builds the same bench copy on release 1.2's RTL:

=============================================  ===========  ==================
run                                            patched RTL  release 1.2's RTL
=============================================  ===========  ==================
test=boundary (46 saturating results)          pass         FAIL, 57 errors
test=saturation (61 over four passes)          pass         FAIL, 81 errors
the other ten runs (no saturating result)      pass         pass
=============================================  ===========  ==================

Every error on release 1.2's RTL concerns SATURATED, and steps that expect
0 pass there. The first lines::

    test=boundary:   ERROR cycle 13793: STATUS read during the stream: STATUS.SATURATED reads 0 at address edge 13791, expected 1 (set at edge 13769 by site 96)
    test=saturation: ERROR cycle 945: site 1, on the edge after its setting edge: STATUS.SATURATED reads 0 at address edge 943, expected 1 (set at edge 942 by site 1)
    test=saturation: ERROR cycle 3246: read beside a clear in the first cycle after cfg_rst_n: STATUS.SATURATED reads 0 at address edge 3245, expected 1 (set at edge 3222 by site 1)

``signoff run signoff/dslash_tile_eco1.toml --only
lock,design,bench,coverage,mutants`` passed all five checks: 812 of 812
lines and 331 of 333 branches, mutants 30 of 30 and 18 of 20 in control
logic (seed 1), and 26 of 30 and 17 of 20 with ``--seed 2``, with 3 and 2
proved equivalent. Neither draw put a mutant in the new logic, and the
survivors are release 1.2's. The mutant of ``any_negative`` that survived
in run 07 is now caught by ``test=saturation``.

Mutants by hand
---------------

The new logic was mutated by hand in a scratch copy of the patched RTL,
and the twelve runs were repeated for each. Every one was caught:

===============================================  ==========================================
mutant                                           failing runs
===============================================  ==========================================
set without ``~stall``                           saturation (site 11 held in its rounding
                                                 stage)
set from the overflow marks alone                boundary, saturation
set from the refused round-up alone              boundary, saturation
refused flag without ``at_ceiling_q``            boundary, roundup, saturation, regs
set from the buffer stage, one cycle late        boundary, saturation
clear wins over set                              saturation (site 5)
clear without its seen register, acting twice    saturation (site 5's bit at site 7)
clear from any address                           saturation (writes to other addresses)
clear from any STATUS write                      saturation (write of 0)
clear without strobe 0                           saturation (write without strobe 0)
clear from bit 1                                 boundary, saturation
``saturated_q`` without its ``rst_n`` reset      saturation (read on the edge after rst_n)
STATUS bit 2 reads FRAMING                       boundary, saturation, reset, regs
===============================================  ==========================================

The scratch copies are not kept, so these runs cannot be repeated from the
repository. The bench copy runs at four lanes only, the ECO level's count.
