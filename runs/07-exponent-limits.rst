Output exponent limits
======================

The normalizer now keeps the output exponent in 0..255 (review case R13):
a zero result takes exponent 0, the shift grows where the exponent would
fall below 0 and the mantissas saturate where it would pass 255. The whole
flow was run again from synthesis (``make all`` at commit f4cb64b) and
judged by ``signoff run signoff/dslash_tile.toml --record`` with the bench
of commit 87e89b4. Verdict lines are in ``runs/excerpts/07-signoff.txt``.

Synthesis
---------

The first version tested each shifted value's top bits for overflow. That
needed the whole 41-bit barrel shifter for all 24 values, where the old
normalizer kept only its low 17 bits, and synthesis counted 4,601 more
cells. Commit f4cb64b takes the overflow flag from each value's magnitude
against a mask of the shift instead.

=============================  ===========  ===========  ===========
synthesis (own count)          before       first try    f4cb64b
=============================  ===========  ===========  ===========
cells                          45,257       49,858       47,334
registers                      10,584       10,636       10,636
area (um2)                     20,883.5     21,342.1     21,078.6
=============================  ===========  ===========  ===========

Result
------

SIGNOFF FAIL with 26 checks passed. Two failed:

- ``design``: 13 bench runs against a bar of 12. Case ``extremes`` had
  been added as a run of its own. It now runs as the second stream of
  ``test=boundary``.
- ``electrical``: 22 pins on the scan enable's nets at up to 332 ps of slew
  against 320 ps, in both modes at SS. The flow holds ``scan_en`` at 0 by
  case analysis, so no repair ever saw a slew on those nets. The ECO stage
  now checks slew with ``scan_en`` free and repairs it on the routed
  database (commit c7847b0).

``mutants`` passed, but listed a new survivor: ``any_negative`` of the
zero test with one value's sign stuck at 0. No stream case had a result
whose only non-zero outputs were -1. The third stream of ``extremes`` now
has one such site for each output position, and a copy of the RTL with
that mutant fails ``test=boundary`` at the first of them (site 2 of the
stream, exponent 0 for 86).

============================  ==============  ==============
figure                        run 07          run 06
============================  ==============  ==============
setup slack, worst            +43.1 ps        +39.7 ps
hold slack, worst (FF)        +6.5 ps         +6.8 ps
power (workload, TT)          71.78 mW        72.15 mW
wire length                   544,820 um      522,050 um
cell area                     9,169 um2       9,011 um2
synthesized cells (sign-off)  47,328          45,251
placed cells (own count)      58,136          56,256
SLVT share                    2.9%            1.5%
============================  ==============  ==============

The project's own checks on this layout passed: scan shift through all
eight chains, the four-state check, the floorplan check, and the clock
report, which found no port register beyond 30 ps of its clock's mean
(worst -24.3 ps at SS, ``u_input.fill_bank_q[1]``). The re-hang stage of
the clock tree is unchanged since run 05, so this is a property of this
placement, not a fix.
