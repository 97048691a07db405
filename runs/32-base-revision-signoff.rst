Base revision: sign-off of both levels
======================================

The layouts of run 31, with the tie nets renamed, were signed off with
``signoff run signoff/LEVEL.toml --record``, which renews the recorded
figures in ``runs/signoff.csv``, and the project's own checks ran on the
same layouts (``make -k own-checks``). Both levels gave SIGNOFF PASS with
28 checks in both modes at SS and FF (``runs/excerpts/32-signoff.txt``).
The own checks passed at both levels: scan shift through all eight chains
(1,330 and 1,703 flops at most), the four-state check, the clock report
(no port register beyond 30 ps), the clock budget, the cell report, the
hold report, the floorplan check of the placed and the final DEF with the
spares, and the equivalence proof of the placed netlist (EQUIVALENT, with
the spares in).

=================================  ==============  ==============  ==============  ==============
figure                             1.2, 4 lanes    1.4, 4 lanes    1.2, 5 lanes    1.4, 5 lanes
=================================  ==============  ==============  ==============  ==============
setup, worst (SS, func)            +48.5 ps        +12.2 ps        +47.9 ps        +50.4 ps
setup TNS                          0               0               0               0
hold, worst (FF)                   +5.7 ps         +7.0 ps         +5.6 ps         +8.8 ps
hold buffers                       1,269           1,390           1,393           1,472
on scan hops                       433             415             699             557
functional                         836             975             694             915
at SRAM inputs                     57              99              36              512
placed cells                       52,308          53,129          66,926          68,079
without spares                     --              52,375          --              67,117
cell area                          8,679.5 um2     8,790.1 um2     11,239.2 um2    11,403.7 um2
wire length                        544,855 um      544,798 um      779,761 um      783,428 um
power, workload at TT              71.46 mW        71.47 mW        78.05 mW        78.10 mW
static IR drop, worst rail         0.54%           0.54%           2.05%           0.54%
SLVT share                         3.6%            3.2%            5.0%            5.0%
clock-port budget at FF            58.0 / 35.9 ps  77.9 / 35.4 ps  56.7 / 39.5 ps  73.4 / 44.4 ps
=================================  ==============  ==============  ==============  ==============

The budget row gives how much later and earlier ``cfg_clk`` may arrive
than ``clk`` (``make clock-budget``). The published figures are 58 and
35 ps at four lanes and 56 and 39 ps at five.

Figures that moved by more than 5%
----------------------------------

- Setup at four lanes, +48.5 to +12.2 ps. The worst path runs from the
  ``rst_n`` port to the enable of the projector's spinor clock gate,
  whose clock leaves the tree 115 ps before the registers' mean. A hold
  cell of the ECO round (``hold5516``, HB1, 52 ps) stands on the output
  of ``rst_n``'s port buffer, so every reset path carries it. Release
  1.2's worst path was another. The five-lane level's worst path is of
  the same kind, from ``rst_n`` to the link unit's clover clock gate,
  without a hold cell, at +50.4 ps.
- Hold at FF rose by 1.3 and 3.2 ps, within the flow's 10 ps margin.
- Hold buffers rose by 9.5% and 5.7%, all of it in front of the SRAMs:
  57 to 99 and 36 to 512. With the macros' own buffers gone (run 31) the
  clock pins sit on the nearest leaf and arrive up to 37 ps (four lanes)
  and 28 ps (five) after the registers' mean at FF, and the clock-tree
  stage's repair pads the SRAM write data far past need. Scan hops fell
  (433 to 415, 699 to 557), and the rest moved little.
- The five-lane worst static drop fell from 2.05% (14.4 mV on VSS at the
  port buffer ``input35``, 1.05 um from the west edge) to 0.54% (3.76 mV
  at ``u_bank2``), since that placement put no port buffer at the edge.
  This was read from the two reports and not traced further.
- Every other figure moved by less than 5%. Cell area rose 1.3% and 1.5%,
  of which the spares are 98 and 125 um2.

The port-register skew of sign-off's clock check is 27.8 ps at four lanes
and 16.1 ps at five. Both levels' layouts are the ones that the release
commit rebuilds (run 35).

Not checked here
----------------

The DRC check judges a sample of windows in each run. The draws on these
layouts are in run 34.
