Both levels signed off with the hold recovery
=============================================

Run 23's kept change, the ECO round's hold margin of 10 ps, went into the
flow (commit 542fe43). Both levels were built with ``make final views`` and
signed off one after the other with ``signoff run signoff/LEVEL.toml
--record``, which wrote their figures to ``runs/signoff.csv``
(``runs/excerpts/24-signoff.txt``)::

    SIGNOFF PASS dslash_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dslash_tile_l5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make own-checks`` passed at both levels on the same layouts: the scan
shift through all eight chains (1,330 and 1,703 flops at most, 256 bits
each), the four-state check, the clock report, the cell report, the hold
report, the floorplan check and the equivalence proof of the placed
netlist (EQUIVALENT at both levels, certificate checked). ``make
compare-release`` gives the four-lane netlist equal to release 1.0's, and
the five-lane netlist equals release 1.1's byte for byte.

Before and after
----------------

Before is release 1.1's layout (run 09 at four lanes, run 14 at five, with
their sign-off figures), after is this run. Flow figures are from the
flow's own extraction (``make hold-report``).

=====================================  ==============  ==============  ==============  ==============
figure                                 four lanes,     four lanes,     five lanes,     five lanes,
                                       before          after           before          after
=====================================  ==============  ==============  ==============  ==============
hold buffers                           8,160           1,269           13,086          1,393
on scan hops, across clock gates       5,536           424             9,420           684
on scan hops, other                    44              9               61              15
in the normalizer                      1,015           324             661             99
in front of the input unit             548             181             565             280
at SRAM inputs                         477             57              887             36
in the projector                       123             126             300             134
elsewhere                              417             148             1,192           145
placed cells                           59,438          52,308          78,643          66,926
cell area (um2)                        9,293.2         8,679.5         12,230.2        11,239.2
clock tree buffers                     621             620             905             902
wire length (um)                       542,957         544,855         775,145         779,761
setup at SS (sign-off)                 +37.8 ps        +48.5 ps        +43.5 ps        +47.9 ps
hold at FF (sign-off)                  +9.3 ps         +5.7 ps         +6.4 ps         +5.6 ps
power, workload at TT                  72.00 mW        71.46 mW        79.02 mW        78.05 mW
chain lengths                          1,329, 1,330    1,329, 1,330    1,702, 1,703    1,702, 1,703
hops between clock leaves              --              837             --              1,331
worst scan-input hold end at FF        +9.3 ps         +10.0 ps        +4.4 ps         +10.1 ps
(flow)                                 (no buffer)     (no buffer)     (1 buffer)      (from
                                                                                       ``scan_in[3]``)
=====================================  ==============  ==============  ==============  ==============

The worst scan-input ends: at four lanes ``u_input.user_q[7]`` before and
``u_input.low_q[31]`` after, both behind a hop with 26 ps of skew and no
buffer; at five lanes lane 4's ``g_acc[7].value_re_q[0]`` before, behind
58 ps of skew and one buffer, and after ``u_normalize.data_q[33]``, the
first flop of chain 3, behind its ``scan_in`` port.

The hold targets of release 1.2: hold buffers on scan hops 433 at four
lanes (at most 1,116) and 699 at five (at most 1,896), placed cells, cell
area and power all lower, and every sign-off target kept. Wire length is
0.4% longer at four lanes and 0.6% at five, which we have not traced to a cause. The five-lane
static drop on VSS rose from 1.35% to 2.05% (14.4 mV at the input port
buffer ``input35`` on the west edge), within the 3% limit.

Clocks and budgets
------------------

The clock tree is the one of run 23. On the routed extraction (``make
clock-report``) every port register is within 30 ps of its clock's mean,
worst -25.1 ps at SS and +16.9 ps at FF at four lanes, -26.5 and +16.7 ps
at five. ``make clock-budget`` gives the top at least 35 ps each way
between the clock ports at four lanes (+58.0 and +35.9 ps at FF) and 39 at
five (+56.7 and +39.5 ps).
