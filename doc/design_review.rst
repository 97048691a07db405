Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked
concrete cases through it and recomputed its budgets (outline, macro fit and
pin edges, pins per edge, beats per site, the P + 14 latency, the cell count
at four lanes and the west-to-east timing at SS) and reported only faults
they could show. Every finding was fixed in the plan before the
specification was written. The table gives each finding with the test or
run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A half-spinor element is the sum of two 16-bit mantissas, so
       -32768 + -32768 needs 17 bits and 32767 - (-32768) wraps on a
       16-bit operand. A clover entry with imaginary part -32768 has no
       16-bit conjugate.
     - high
     - Buses V and R carry 17 bits, multipliers are 17x16, and conjugation
       and negation are sign controls inside the multiplier.
     - bench run ``test=fullscale``; model self-test of full-scale sites
   * - R2
     - The kit's SRAM models OR a write into the old word and start as X, so
       a rewritten bank word reads old OR new and a four-state run reads X.
     - high
     - The project's own behavioural model of each macro (overwrite, X on
       ``rd_out`` after an edge with ``ce_in`` low), named as the macro's
       model for sign-off.
     - ``test=workload`` (5 slices, 160 sites: banks rewritten, staging
       rings wrapped); gatesim with the models named in sign-off
   * - R3
     - With every register group gated by the stall, ``hold_q`` freezes at
       1 and the tile stalls for good; a synchronous reset during a stall
       never reaches a gated flop.
     - high
     - Stall flags and their copies on ungated clocks with reset; every
       gate enable ORed with the active reset.
     - ``test=reset`` (reset during a hold, during starvation and in
       mid-traffic)
   * - R4
     - A slot in a held cycle counted as starvation and lost a beat; with
       ``s_axis_tready`` only in slots, a missed last slot froze the tile.
     - high
     - Owed flag set only by an unstalled slot without a handshake;
       ``s_axis_tready = ((slot & ~stall_q) | owed) & ~hold_q``.
     - ``test=random`` at four densities; holds and starvation aimed at
       every kind of slot in ``test=fullscale``, ``boundary``, ``roundup``
       and ``twostreams``
   * - R5
     - The last site's period opened slots for a site that never came; the
       first site had no previous period for its rebuild and prefetch.
     - high
     - The stream ends after SLICES slices, checked against
       ``s_axis_tlast``; a lead-in period precedes site 0 and a drain
       period follows the last.
     - every run checks the last site; ``test=twostreams``
   * - R6
     - At a slice change the prefetch of the next slice's first site read a
       bank still being filled, and a read and a write met on one
       single-port bank.
     - medium
     - Halo-first fill order, fixed write positions that no read uses, and
       the model's port check.
     - model schedule check at 3, 4 and 5 lanes; ``test=boundary``; the
       RTL's assertions on bank accesses at a slice change
   * - R7
     - With the fill share last in the packet the site's last beat moved
       with the share, and the latency varied by up to 9 cycles.
     - medium
     - Fill first in the packet, fixed slots, the last clover beat last.
     - latency equality in every bench run
   * - R8
     - Negating rows 0 and 1 of a boundary time link before the rebuild
       leaves row 2 unchanged.
     - medium
     - All three rows are negated at the lane operand after the rebuild.
     - ``test=boundary``; every run with T > 1
   * - R9
     - An exponent taken from the leading bit alone lets 32767.5 round to
       32768.
     - medium
     - The exponent is raised by one when the largest value would round
       past 32767.
     - ``test=roundup`` (cases roundup and ties); model self-test
   * - R10
     - The order of shift and phase was open, and a floor shift does not
       commute with negation.
     - low
     - Shift toward minus infinity, then the phase, then the add.
     - ``test=random`` (wide exponent spread); model self-test
   * - R11
     - The own spinor lived east of the banks but was driven onto bus V
       from the projector in the west spine; one cycle's clover entries
       spanned several staging words.
     - low
     - The link unit drives bus V in the clover phase and holds both
       clover blocks in a 1,152-bit register.
     - ``test=workload``; first synthesis cell count
   * - R12
     - Found while writing the specification: the last slice's packets carry
       no fill, but ``s_axis_tlast`` arrives only with the last beat, so the
       tile could not know in time that the fill slots of the last slice
       stay empty, and they would starve.
     - high
     - The number of slices comes from the SLICES register, sampled with a
       stream's first beat; ``s_axis_tlast`` is checked against it and a
       mismatch sets STATUS.FRAMING.
     - ``test=regs`` (FRAMING); every run with T > 1 ends on its last slice
