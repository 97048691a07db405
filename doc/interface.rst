YENISEI-DSLASH tile interface
=============================

The tile ``dslash_tile`` takes its operands as a 128-bit AXI4-Stream on the
west edge and sends each site's result as seven 64-bit beats on a valid-only
stream on the east edge, where the sink throttles it with a hold. An AXI4-Lite
slave on the south edge holds the stream length and the status counters. The
clocks, resets and scan ports are on the south edge too. The streams are timed
to ``clk`` and the AXI4-Lite port to ``cfg_clk``.

The contents of the streams are defined in "YENISEI-DSLASH tile
specification", which this note cites by section.

Ports
-----

=================  =====  ===  =======  =====  =============================================================
port               width  dir  clock    edge   meaning
=================  =====  ===  =======  =====  =============================================================
``clk``            1      in   --       south  core clock, 1.0 ns
``cfg_clk``        1      in   --       south  register clock, 2.0 ns, rises with every other rising edge of ``clk``
``rst_n``          1      in   clk      south  synchronous reset of the ``clk`` domain, active low
``cfg_rst_n``      1      in   cfg_clk  south  synchronous reset of the ``cfg_clk`` domain, active low
``s_axis_tdata``   128    in   clk      west   eight 16-bit values, value i in bits [16i+15:16i]
``s_axis_tuser``   8      in   clk      west   spinor exponent, read on the third beat of a spinor only
``s_axis_tlast``   1      in   clk      west   last beat of the stream
``s_axis_tvalid``  1      in   clk      west   a beat is offered
``s_axis_tready``  1      out  clk      west   the tile takes the offered beat
``res_data``       64     out  clk      east   result beat
``res_valid``      1      out  clk      east   ``res_data`` carries a beat in this cycle
``res_hold``       1      in   clk      east   the sink can take at most one more beat
``cfg_awaddr``     8      in   cfg_clk  south  write byte address
``cfg_awvalid``    1      in   cfg_clk  south  write address valid
``cfg_awready``    1      out  cfg_clk  south  write address taken
``cfg_wdata``      32     in   cfg_clk  south  write data
``cfg_wstrb``      4      in   cfg_clk  south  write byte strobes, bit 0 used, and bit 1 with ECO 2
``cfg_wvalid``     1      in   cfg_clk  south  write data valid
``cfg_wready``     1      out  cfg_clk  south  write data taken
``cfg_bresp``      2      out  cfg_clk  south  write response, always OKAY (0)
``cfg_bvalid``     1      out  cfg_clk  south  write response valid
``cfg_bready``     1      in   cfg_clk  south  write response taken
``cfg_araddr``     8      in   cfg_clk  south  read byte address
``cfg_arvalid``    1      in   cfg_clk  south  read address valid
``cfg_arready``    1      out  cfg_clk  south  read address taken
``cfg_rdata``      32     out  cfg_clk  south  read data
``cfg_rresp``      2      out  cfg_clk  south  read response, always OKAY (0)
``cfg_rvalid``     1      out  cfg_clk  south  read data valid
``cfg_rready``     1      in   cfg_clk  south  read data taken
``scan_en``        1      in   --       south  shift mode when high, low in functional mode
``scan_in``        8      in   clk      south  scan chain inputs
``scan_out``       8      out  clk      south  scan chain outputs, tied low in the RTL until the chains are stitched
=================  =====  ===  =======  =====  =============================================================

Every AXI4-Lite output comes straight from a flip-flop.

Clocks and resets
-----------------

Both clocks come from one source. ``cfg_clk`` rises together with every other
rising edge of ``clk``, and paths between the two domains are timed as
single-cycle paths at the 1 ns relation. There are no synchronizers, so the
two clocks must reach the tile with this phase.

Both resets are synchronous and active low. A reset acts at each rising edge
of its own clock that samples it low, so it must be held over at least one
such edge. Datapath registers have no reset, and only the outputs named below
are defined during and after a reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - state
     - ``rst_n`` low
     - ``cfg_rst_n`` low
   * - input stream
     - ``s_axis_tready`` low, the stream in progress is abandoned
     - runs on
   * - result stream
     - ``res_valid`` low, a result that was partly sent is not finished
     - runs on
   * - SLICES
     - kept, and can be written
     - returns to 1 (PERIODIC to 0), a running stream keeps the values that it sampled
   * - STATUS, SITES, HOLD, STARVE
     - zero, read as zero, CLEAR and STATUS writes have no effect
     - kept, and go on counting
   * - AXI4-Lite port
     - serves reads and writes as usual
     - every ready and valid output low, transfers dropped

The outputs in the table go low at the first edge that samples the reset low
and stay low until the first edge that samples it high.

``rst_n`` is also the reset of the stream source and of the result sink,
which must restart with the tile. After ``rst_n`` is released the tile
waits for a new stream, and the first beat that it takes is beat 0 of a
preamble. The source must therefore drop the rest of the abandoned stream,
including a beat that it kept valid across the reset, and send the stream
again from its first beat. A beat offered from the first cycle after the
release is taken in the first cycle with ``s_axis_tready`` high. The sink
must drop a result that was partly received and count the next beat with
``res_valid`` high as beat 0 of a result. A stream beat or a result beat whose
handshake meets the first edge that samples ``rst_n`` low is lost with the
stream: the tile and the source drop the one, the sink the other. The tile cannot detect a source
that goes on with the old stream after the reset until the old stream's
last beat arrives: its ``s_axis_tlast`` then falls where the new stream has
none, and it sets STATUS.FRAMING.

``cfg_rst_n`` drops every AXI4-Lite response that has not been taken. A
transfer whose handshake meets an edge that samples ``cfg_rst_n`` low has
no effect and gets no response. A write whose handshake completed before
that edge keeps its effect and loses only its response: a CLEAR or a
STATUS clear has acted, and a stream that started since has sampled the
SLICES that it wrote. A
request that is valid in the first cycle after the release (the ``cfg_clk``
cycle that ends with the first edge sampling ``cfg_rst_n`` high) is served
with the normal timing below. A master that keeps a request valid across the
reset therefore gets it served as a new transfer.

Input stream
------------

A stream carries the preamble and then one packet per even site, as the
specification gives in "Input stream", with the beat layouts of "Number
formats" and the spinor order of "Lattice indexing". Its length follows from
SLICES, which the tile samples in the cycle in which the stream's first beat is
taken. With ECO 2 the stream also takes SLICES.PERIODIC in that cycle, and
keeps it until its last result. ``s_axis_tlast`` must be high on the stream's
last beat and low on every other beat. The tile does not use it to find the
end of the stream, and any beat that breaks this rule sets STATUS.FRAMING. A
new stream can follow at once. Its beats are taken when the previous stream's
drain period has ended.

A beat is transferred in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The tile raises ``s_axis_tready`` only in the
input slots of its schedule ("Input slots" in the specification, and "Input"
under "Five-lane derivative" for ``dslash_tile_l5``) and while it owes a
beat. A slot in which no beat is offered makes the tile owe that beat,
and the tile then stalls until the beat arrives. The tile does not rely on
``s_axis_tvalid`` staying high until its beat is taken.

The following lines describe the stall as it is seen from the ports. Both
flags are zero after ``rst_n``, and ``slot`` is high in the cycles of an input
slot.

.. code-block:: text

   hold_q(t+1)      = res_hold(t)
   owed(t+1)        = (s_axis_tready(t) & ~s_axis_tvalid(t)) | (owed(t) & hold_q(t))
   stalled(t)       = hold_q(t) | owed(t)
   s_axis_tready(t) = ((slot(t) & ~stalled(t)) | owed(t)) & ~hold_q(t)

The schedule advances only in cycles that are not stalled. It follows that
``s_axis_tready`` is low in every cycle after one with ``res_hold`` high, and
that an owed beat is offered in every cycle without a hold until it is taken.

Result stream
-------------

Each even site gives one result of seven beats, in site order. The beat layout
is in "Normalizer" and the output exponent rule in "Number formats" of the
specification. There is no ready signal. A beat is sent in a cycle with
``res_valid`` high, exactly once, and the beats of a result may be separated
by stalled cycles.

``res_valid`` is low in every stalled cycle. In particular it is low in every
cycle after one with ``res_hold`` high, so the sink receives at most one beat
after it raises ``res_hold`` (in the same cycle) and none after that until the
cycle after ``res_hold`` falls.

The latency from a site's last input beat to its first result beat is 67
cycles that are not stalled at four lanes (``dslash_tile``) and 61 at five
(``dslash_tile_l5``), the same for every site ("Latency and throughput" and
"Five-lane derivative" in the specification).

Registers
---------

The registers are 32 bits wide at byte addresses. Bits that the table does not
name read 0 and ignore writes.

======  ======  ======  ==========  =========  ======================================================================
offset  name    access  reset       reset by   contents
======  ======  ======  ==========  =========  ======================================================================
0x00    ID      RO      0x44534C31  --         tile identifier
0x04    SLICES  RW      0x00000001  cfg_rst_n  [7:0] time slices per stream, 0 means 256, bit 8 PERIODIC (ECO 2)
0x08    STATUS  W1C     0x00000000  rst_n      bit 0 ACTIVE, bit 1 FRAMING, bit 2 SATURATED (write 1 to clear)
0x0C    SITES   RO      0x00000000  rst_n      results sent
0x10    HOLD    RO      0x00000000  rst_n      ``clk`` cycles with ``hold_q`` high
0x14    STARVE  RO      0x00000000  rst_n      ``clk`` cycles with ``owed`` high
0x18    CLEAR   WO      --          --         writing 1 to bit 0 clears SITES, HOLD and STARVE, reads 0
======  ======  ======  ==========  =========  ======================================================================

- PERIODIC (ECO 2 only) sets the time boundary of the streams that take
  it. A stream with PERIODIC 1 negates no time link, neither the forward
  link on its last slice nor the backward link on its first. With 0, the
  value after ``cfg_rst_n``, both are negated as before. Only the block with
  ECO 2 (``dslash_tile_eco2``) has the bit. The other levels read 0 there
  and ignore writes to it. "ECO 2: periodic time boundary" in the
  specification gives the use.
- PERIODIC lies in byte 1, so only a SLICES write with ``cfg_wstrb[1]`` high
  changes it. A write with ``cfg_wstrb[0]`` alone changes only the slice
  count, and one with ``cfg_wstrb[1]`` alone only PERIODIC.
- ACTIVE is 1 while a stream is in progress, from the transfer of its first
  beat until its drain period ends, one ``clk`` cycle late. It falls at most
  one site period after the stream's last result beat.
- FRAMING is set by a stream beat whose ``s_axis_tlast`` breaks the rule above
  and stays set until 1 is written to bit 1 of STATUS. Writing 0 there, or
  anything to bit 0, changes nothing.
- The tile checks a beat in the cycle that writes it into the pipeline, so
  FRAMING is set at the edge that ends the first unstalled cycle after the
  offending beat's transfer. A hold after the beat delays it.
- SATURATED (ECO 1 only) is set by a result of which at least one output
  mantissa was clamped, and stays set until 1 is written to bit 2 of
  STATUS. It behaves as FRAMING does: writing 0 there, or anything to the
  other bits, changes nothing. Only the block with ECO 1
  (``dslash_tile_eco1``) has the bit. Releases 1.0 to 1.2 of ``dslash_tile``
  and the five-lane level ``dslash_tile_l5`` read 0 there and ignore
  writes to it. "ECO 1: saturation flag" in the specification defines the
  clamp: at the exponent's ceiling of 255, a value that overflows the
  mantissa, or one whose round-up the ceiling refused.
- A result sets SATURATED at the ``clk`` edge that ends position 7 of its
  pipeline, the rounding stage: the edge that ends the second cycle that is
  not stalled before the cycle in which its first beat is sent. Without a
  stall that is the edge two cycles before the first beat's cycle, so a
  read whose address handshake completes at the edge that ends the cycle
  before the first beat returns the bit set. A result that is stalled
  after its rounding stage sets the bit once, at that edge, and not again.
  A result that a reset drops before that edge does not set it.
- SITES counts each result whose seventh beat has been sent. HOLD and STARVE
  count the cycles in which ``hold_q`` and ``owed`` of the stall lines above
  are high, so a cycle with both is counted in both. The three counters are
  32 bits wide and wrap.
- A read of a counter returns the number of events in the ``clk`` cycles that
  ended before the ``cfg_clk`` edge that completes the read's address
  handshake. The cycle that ends at that edge is not included.

AXI4-Lite transfers
-------------------

The slave serves one write and one read at a time, and the two are
independent. Let n be the first ``cfg_clk`` cycle in which a request is valid
(both ``cfg_awvalid`` and ``cfg_wvalid`` for a write) and no response of its
kind is waiting. The ready outputs are then high in cycle n+1 only, the
handshake completes at the edge that ends cycle n+1, and the response is valid
from cycle n+2 until the master takes it. ``cfg_awready`` and ``cfg_wready``
are always high together, so address and data are taken in the same cycle.

- A write takes effect at the edge that completes its handshake. It changes a
  field only if the strobe of the field's byte is high. Every writable field
  lies in byte 0, except PERIODIC (ECO 2), which lies in byte 1.
- A read returns the register's value at the edge that completes its address
  handshake. ``cfg_rdata`` holds that value while ``cfg_rvalid`` waits for
  ``cfg_rready``.
- The whole 8-bit address is decoded. Any address that the table does not
  list, including one that is not a multiple of four, reads 0 and ignores
  writes.
- Every response is OKAY.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A read and a write of one register complete at the same ``cfg_clk``
       edge.
     - The read returns the old value. The write takes effect.
   * - A read and a write of different registers complete at the same edge.
     - Both complete as if alone.
   * - A CLEAR write and a read of a counter complete at the same edge.
     - The read returns the count before the clear.
   * - A CLEAR write and a counted event meet.
     - The clear acts in the first ``clk`` cycle after the edge that completes
       the write, and an event in that cycle is lost. Counting resumes in the
       next cycle.
   * - A write of 1 to STATUS bit 1 and a framing error meet.
     - The clear acts in the first ``clk`` cycle after the write's edge. A
       framing error whose setting edge ends that cycle leaves FRAMING set.
   * - A write of 1 to STATUS bit 2 and a saturating result meet (ECO 1).
     - The clear acts in the first ``clk`` cycle after the write's edge. A
       result whose setting edge ends that cycle leaves SATURATED set. One
       whose setting edge is the write's edge or earlier is cleared.
   * - A write of 0 to STATUS bit 2, or of 1 to bit 0 or 1 alone, while
       SATURATED is set (ECO 1).
     - SATURATED stays set. A write of 1 to bit 1 clears FRAMING alone.
   * - A read of STATUS and a write of 1 to bit 2 complete at the same edge
       (ECO 1).
     - The read returns SATURATED set. The clear acts in the next ``clk``
       cycle, and a later read returns 0 unless another result set it.
   * - ``rst_n`` falls alone in the middle of a stream with SATURATED set
       (ECO 1).
     - SATURATED is 0 from the first edge that samples ``rst_n`` low. The
       results that the reset drops do not set it again, and a saturating
       result of a stream sent after the release sets it as usual.
   * - ``cfg_rst_n`` falls alone with SATURATED set (ECO 1).
     - SATURATED stays set, and results go on setting it. A clear whose
       write completes at an edge that samples ``cfg_rst_n`` low is lost
       with the transfer.
   * - An access in the first cycle after a reset ends (ECO 1).
     - After ``rst_n``, a STATUS read returns 0 and a write of 1 to bit 2
       acts once, as usual. After ``cfg_rst_n``, the first request is
       served with the normal timing and reads or clears SATURATED as
       usual.
   * - A read of STATUS or a counter completes at the first edge that
       samples ``rst_n`` low.
     - The read returns the value before the reset. Reads that complete at
       later edges while ``rst_n`` is low return zero.
   * - A counter is read while it counts.
     - The value follows the rule for counter reads under "Registers".
   * - SLICES is written while a stream runs.
     - The running stream keeps its value and the next stream takes the new
       one. A write that completes at the edge ending the cycle in which a
       stream's first beat is taken is seen only by the following stream.
   * - A write of PERIODIC completes at the edge that transfers a stream's
       first beat (ECO 2).
     - The stream takes the old PERIODIC, and the streams after it take the
       new one. A write that completes one ``clk`` edge earlier, or before
       that, is seen by the stream.
   * - PERIODIC is written while a stream runs (ECO 2).
     - The running stream keeps the PERIODIC that it took at its first beat
       to its last result, and the next stream takes the new one.
   * - A SLICES write has only one of the strobes of bytes 0 and 1 (ECO 2).
     - With ``cfg_wstrb[0]`` alone only the slice count changes, whatever bit
       8 holds. With ``cfg_wstrb[1]`` alone only PERIODIC changes, whatever
       bits 7:0 hold. With neither, nothing changes.
   * - ``rst_n`` falls alone in the middle of a stream, and PERIODIC is
       read or written during the reset (ECO 2).
     - PERIODIC keeps its value, and reads and writes are served as usual.
       The stream is abandoned, and the stream sent after the release takes
       PERIODIC at its first beat as usual.
   * - ``cfg_rst_n`` falls alone in the middle of a stream with PERIODIC set
       (ECO 2).
     - PERIODIC is 0 from the first edge that samples ``cfg_rst_n`` low, and
       SLICES reads 0x00000001 after the reset until it is written. The
       running stream keeps PERIODIC 1 to its last result, and the next stream
       takes 0 unless PERIODIC is written again before its first beat.
   * - A SLICES access in the first cycle after a reset ends (ECO 2).
     - After ``rst_n``, reads and writes are served as usual, since ``rst_n``
       does not reset the register port. The first beat of the new stream is
       transferred at the second edge that samples ``rst_n`` high at the
       earliest, so a write that completes at the first one is seen by that
       stream. After ``cfg_rst_n``, the request is served with the normal
       timing. A read on the write's edge returns 0x00000001, and a write of
       byte 0 alone sets the slice count and leaves PERIODIC at 0.
   * - ``res_hold`` rises in a cycle with a result beat.
     - That beat is sent. The next beat waits until the cycle after
       ``res_hold`` falls.
   * - ``res_hold`` is high while a beat is owed.
     - ``s_axis_tready`` stays low and the beat stays owed.
   * - ``rst_n`` falls in the middle of a stream or a result.
     - See "Clocks and resets". Beats and results of that stream are lost,
       and source and sink restart their beat counts.
   * - ``cfg_rst_n`` falls in the middle of a transfer.
     - The transfer is dropped without a response.
   * - CLEAR or STATUS is written while ``rst_n`` is low.
     - No effect, the counters and STATUS are held at zero.

Modes
-----

In functional mode ``scan_en`` is low. With ``scan_en`` high the tile is in
shift mode: both clocks run at 10 ns, every clock gate passes its clock and the
eight scan chains shift from ``scan_in`` to ``scan_out``. The functional
outputs have no meaning in shift mode, and both resets must be applied after
it before the tile is used again.
