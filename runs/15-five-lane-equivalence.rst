Five-lane equivalence and shift-mode timing models
==================================================

This run covers two changes that leave both layouts as they are: the
project's equivalence proof of the placed five-lane netlist, which gave no
verdict in run 12, and timing models of the shift mode at both levels. It
was run at commits c9b6662 (proof) and eb3860a (views) on the layouts of
runs 13 and 14, whose final DEFs were unchanged byte for byte.

Equivalence at five lanes
-------------------------

The proof compares the placed netlist with a reference written from the
RTL, with registers free and ``scan_en`` held low. Run 12 gave no verdict
twice, and the diagnosis named 656 registers of the reference without a
partner in the netlist. ``make register-names`` compares the reference's
register bits with the netlist's flops by name:

::

    reference register bits 14277, netlist flops 13621, reference bits without a flop of their name 656, flops not in the reference 0
          8  u_array.g_lane4.u_lane.g_bank.base_im_q[47:40]
          8  u_array.g_lane4.u_lane.g_bank.base_re_q[47:40]
        192  u_array.g_lane4.u_lane.g_bank.g_acc[*].value_im_q[47:40]
        192  u_array.g_lane4.u_lane.g_bank.g_acc[*].value_re_q[47:40]
        128  u_array.g_lane[*].u_lane.g_acc[*].value_im_q[47:40]
        128  u_array.g_lane[*].u_lane.g_acc[*].value_re_q[47:40]

The 656 are bits 47 to 40 of every accumulator and of lane 4's base
register. The normalizer reads bits 39 to 0 only and carries run upward,
so nothing reads the top eight bits, and synthesis removes them as unread
registers, which it does under the keep policy too. Every other register
of the reference has its flop under its own name, and no flop was merged,
copied, renamed, tied or retimed. Four lanes lose the same bits (256 of
them) and their proof passes, so these registers did not block the proof.

What does block it is lane 4's base register. It reads its bank of 24
accumulators with a 5-bit target (``value_re[combine_target_q]`` and
``value_im[...]``), and synthesis warns that the read can pass the end
(``rtl/dslash_lane.sv`` lines 391 and 392). The RTL gives x
there and the netlist some value. The job held every x of the reference
free, so the netlist had to match each value that x can take. The target
registers have no reset, so such states exist, and the checker found no
relation between the registers. Four lanes have no such read in the
lanes, and the normalizer's read of ``mantissa_q``, the only other one, is
guarded by ``next_beat < 6``.

============  =======================================  ===========  =================================
attempt       job                                      time         verdict
============  =======================================  ===========  =================================
1 (run 12)    x free, no reset                         4 min        no verdict (exit 2)
2 (run 12)    x free, ``rst_n`` and ``cfg_rst_n`` low  1,308 s      no verdict, budget spent
              for two cycles
3 (this run)  x of the reference may take any value    36 s         equivalent (exit 0)
============  =======================================  ===========  =================================

An x of the RTL may take any value in the netlist, so the third job states
what a proof against the RTL should. Its pass line names what the job lets
off: ``scan_en`` held low, the reference powering up in whatever state
serves, an x of the reference taking any value, no search for glitches on
clocks and resets, and the tap cells left out. The checker's own lines for
the first attempt, repeated in this run, and the third, the findings of the
reference and the damaged runs below are in
``tools/excerpts/15-equivalence.txt``. The setting is made at five lanes
only (``tools/flow.mk``).

The four-lane job is unchanged and passed again in 25 s. ``make signoff``
now runs the proof at each level, and CI runs it at both.

``make check-equivalence-damaged`` swaps the data inputs of two product
registers of the last lane (``aligned_im_q[10]`` and ``[11]``) in a copy
of the placed netlist and runs the same job. It passes only when the
proof does not:

=======  =================================  ==========================
level    damaged registers                  verdict
=======  =================================  ==========================
4 lanes  ``u_array.g_lane[3].u_lane...``    a difference found (exit 1)
5 lanes  ``u_array.g_lane4.u_lane...``      no verdict (exit 2)
=======  =================================  ==========================

At five lanes the checker finds no trace for the damage, so a flow error
there shows as a proof that fails without a counterexample. The same held
for a copy with two ``res_data`` register inputs swapped, also with the
resets named (exit 2 after 900 s). The row ``equivalence-dslash_tile_l5``
left ``signoff/pending``.

Shift-mode timing models
------------------------

``make views`` now writes ``dslash_tile_shift_ss.lib`` and
``dslash_tile_shift_ff.lib`` at both levels, each in a session of its own
mode and corner, from the shift constraints with the clock ports' driving
cell and the constant on ``scan_en`` taken out. Held high, ``scan_en``
had no arc in the model at all. The functional views, the LEF and the
other views came out equal byte for byte to those of runs 13 and 14.

The Liberty read-back takes the mode. In shift mode it times the model at
10 ns and requires setup and hold on ``clk`` at every ``scan_in``, a
clock-to-output arc at every ``scan_out`` on the clock of its chain's last
flop, and arcs at ``scan_en``. Every read-back passed at both levels::

    liberty shift ss: ok   chains.txt lists 8 chains for 8 scan outputs, ending on cfg_clk: scan_out[0]
    liberty shift ss: ok   180 inputs with setup and hold, 115 outputs with clock-to-output arcs, 0 on the other clock
    liberty shift ss: ok   scan_in ports without setup and hold on clk: 0 of 8
    liberty shift ss: ok   scan_out ports without clock-to-output arcs on their chain's last clock: 0 of 8
    liberty shift ss: ok   scan_en without setup and hold in shift mode: 0

``make check-views-damaged`` has two more copies and passed at both
levels, each read-back failing on its own copy::

    missing-scan-arc: FAIL scan_in ports without setup and hold on clk: 1 of 8 scan_in[3]
    scan-out-clock: FAIL scan_out ports without clock-to-output arcs on their chain's last clock: 1 of 8 scan_out[2]

At five lanes the second names ``scan_out[0]``. The figures of each model
are in the integration notes.

Left open
---------

- The five-lane proof lets an x of the RTL take any value. A read past the
  end of lane 4's bank that reached an output would therefore not show in
  it. The bench compares every result beat with ``!==``, so in the
  four-state simulator an x on a beat fails the run, and the 12 runs at
  five lanes passed there (``make LANES=5 sim``, this run). That covers the
  bench's inputs, not every input.
- At five lanes the checker gives no counterexample for a damaged netlist,
  only no proof.
- The shift models' read-back depends on the chain list in
  ``build/LEVEL/stitch/chains.txt``, which is not a hand-off view.
