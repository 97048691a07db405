First synthesis and the lane count
==================================

The first synthesis of the whole tile at four lanes, with registers kept,
LVT flops and LVT or SLVT logic at the SS corner, gave these counts.

==============================  =========  =========  ================
build                           cells      registers  cell area (um2)
==============================  =========  =========  ================
``dslash_tile``, LANES = 4      45,257     10,584     6,903
``dslash_array`` alone          24,593     3,400      3,533
``dslash_normalize`` alone      9,416      1,895      1,333
``dslash_cfg`` alone            580        146        --
==============================  =========  =========  ================

The array and normalizer are about 70% of the cells. A lane is about 6,100
cells, so three lanes would land near 39,000 synthesized cells and five
near 51,000 before the extra accumulators, operand buses and normalizer
inputs that the model's five-lane schedule needs. Placement adds port
buffers and repair buffers (run 02: 48,323 placed cells from 45,257).

We keep LANES = 4. Its placed count, 48,323, is the nearest to 50,000 that
the RTL can give. The RTL implements the four-lane schedule only, so the
three- and five-lane counts above are estimates from the lane's own count,
not synthesis results. The model's schedule check covers all three lane
counts (``python3 -m model.check``).

What was not run: synthesis at three and five lanes, since no RTL exists
for them. This stays open in ``signoff/pending``.

Other findings of this run:

- The gate-level estimate of synthesis had the worst path at -137 ps in
  the lanes' accumulate stage, with the multiplier's first stage next. The
  first stage leaves its products in carry-save form and the carry-propagate
  add moved to the second stage, which took the first stage from about
  1,160 ps to 790 ps.
- The control units met timing in synthesis after their bank and staging
  reads were decoded two positions ahead and the sequencer gained
  direction and step registers.
