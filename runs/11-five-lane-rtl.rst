Lane count as a parameter, and the five-lane RTL
================================================

``LANES`` is now a parameter of ``dslash_tile`` and of every unit that
depends on it, 3 to 5, with its default from the define ``DSLASH_LANES``
(4). The five-lane derivative, level ``dslash_tile_l5``, is the same top
built with ``DSLASH_LANES=5``, and three lanes elaborate and pass the
bench. One source serves every count: the five- and three-lane logic sits
in generate branches beside the four-lane logic, whose names and structure
are kept.

Model
-----

The model's five-lane schedule now puts the 52-cycle period first in each
group of five, and each of lane 4's banks keeps its own emax and e_own,
loaded where the shared ones switch. The checker requires e_own for every
clover product and at most 264 lane-cycles a site for every stream,
unrounded. Both old schedules stay in the model's self-tests and fail
there::

    stream 0 takes 264.0625 lane-cycles a site, over 264
    lane 4 issue in cycle 825 lacks ('e_own', 0, 0)      (157 such errors)

The new schedule passes for streams of one, two and five slices and two
streams back to back, at a latency of 61 for every site and 263.9062 to
264.0000 lane-cycles a site.

Release 1.0 kept
----------------

``make compare-release`` synthesizes release 1.0's sources (commit 2a773d7)
with their own makefile and compares the result with this tree's
four-lane netlist. The two were equal byte for byte at 18970a1, 03ea5ea
and 03e6168::

    ok   four-lane netlist equals release 1.0's (2a773d7)

Given commit 23781ca, whose normalizer came before the overflow fix, it
printed ``FAIL four-lane netlist differs from release 1.0's (23781ca)``.
Sign-off's equivalence proof of the RTL against that netlist then makes the
four-lane RTL equal to release 1.0's. The whole ``make signoff`` of the
four-lane level is run 13.

Bench
-----

The bench takes the lane count from the same define. Its slot table
follows the 52/53 periods, and it measures throughput as lanes times the
sum of the site periods over the sites, printed to four decimals and held
to 264. Before the five-lane RTL existed its slot table was compared with
the model's at three, four and five lanes for one to three slices, with no
mismatch. The five-lane sign-off runs are those of four lanes with
``test=random,seed=3,case=alternating`` and ``test=cloverholds`` in place
of two random runs. ``make bench-more`` runs the rest: workload runs of
one to four slices, further seeds and clover-beat holds.

========  =================  =======  ==========================  ======  ======  ======
lanes     sign-off runs      latency  throughput figure           unit    long    xcheck
========  =================  =======  ==========================  ======  ======  ======
3         12 of 12, 9 more   89       264.0000                    pass    pass    pass
4         12 of 12, 9 more   67       264.0000                    pass    pass    pass
5         12 of 12, 9 more   61       263.9062 to 264.0000        pass    pass    pass
========  =================  =======  ==========================  ======  ======  ======

The five-lane workload runs of one to four slices print 263.9062,
263.9844, 263.9583 and 263.9844, equal to the model's (``make figures``),
and the 256-slice stream prints 263.9996. The cases that the derivative
adds:

- ``alternating``: four slices whose own exponents alternate far above and
  below the neighbours'. An RTL copy in which lane 4 takes the shared own
  shift gave 257 wrong beats on it.
- ``cloverholds``: a hold on clover beat n mod 9 of every site, so that a
  hold falls at every position from -1 to 8 of the group's periods, while
  lane 4 holds products of two sites.
- ``rst_n`` at clover beat 4 of site 16 and a second ``cfg_rst_n`` at clover
  beat 2 of site 41, both while lane 4 straddles two sites.
- ``test=regs`` ends with a three-slice stream without and then with
  ``s_axis_tlast``, whose last beat lies at position 7 of a 52-cycle period.
  An input unit that expects it at 8 failed both checks.

Every slice count but five gives a site count that is not a multiple of
five. ``make check-port-assertions`` builds a copy of the RTL whose
site-stage read meets the third own-beat write and passes only when the
link unit's one-access assertion stops the run. It stopped at 3, 4 and 5
lanes (``Assertion failed in dslash_tile_tb.dut.u_link``), and the check
failed on a copy in which the edit changed only a comment. The normalizer
bench now splits each value over lane r, lane 3 and lane 4's selected
bank; an inverted bank select gave 139,244 wrong beats.

One bench weakness was found on the way. A pass ended after a fixed wait of
200 cycles, which under dense holds at three lanes read STATUS before the
88-cycle drain had ended. A pass now ends when the tile owes the next
stream's first beat, and the drain is held to one period.

Coverage and mutants
--------------------

``signoff run signoff/dslash_tile_l5.toml --only
lock,design,bench,coverage,mutants`` passes (in ``make ci``): lines 99.8%
and branches 98.9%, and 29 of 30 mutants caught overall and 18 of 20 in
control logic. Three survive, and no input that the specification allows
tells them from the RTL:

- ``dslash_gather``: the term ``position == period_length - 5`` stuck at 1
  adds bank reads of the next site at positions that no write meets, and
  no register takes their words.
- ``dslash_link``: ``in_turn`` stuck at 1 in the second-word enable loads
  the link registers three times in the drain period. Three loads turn the
  one-hot pointer back to where it was, and the lead-in of the next stream
  loads every link before it is used.
- ``dslash_input``: ``slot & ~in_preamble`` stuck at 1 in the own-slot
  enable writes the site stage at 19 to 21 also in periods with no own
  beats, the last site's and the drain, whose words are never read. It
  survives at four lanes too (run 09).

Synthesis at three, four and five lanes
---------------------------------------

``make synth-lanes``, at 03e6168. The cells and area count the six macros
(13,981 um2). Slack is synthesis's own, on ideal clocks before any repair.

=====  ======  =========  ==========  =============  ========  ==========
lanes  cells   registers  area (um2)  planned cells  off plan  slack (ps)
=====  ======  =========  ==========  =============  ========  ==========
3      42,739  10,222     20,403      about 39,000   +9.6%     -120
4      47,334  10,636     21,079      47,328         --        -101
5      60,073  13,621     23,230      about 62,000   -3.1%     -399
=====  ======  =========  ==========  =============  ========  ==========

Five lanes lie within 10% of the planned 62,000, so the planned size
stands. The 5-lane slack before repair comes from lane 4's accumulate
loop, whose adder drives 24 accumulators and the base register. Placement
buffers it (run 12).

Not run
-------

Placement, timing and equivalence at three lanes, which have no level.
The check that lane 4 reads each clover value before the next site's beat
replaces it rests on the model's checker and the bit-exact runs, with no
assertion in the RTL.
