Four lanes signed off with the clock-port reserve
=================================================

Both levels were built with commit dbdfecd's flow: run 22's ECO margin of
6 ps and ``flow/port_skew.tcl``. ``make clock-budget`` then gave the top
at least 31 ps each way again:

======================================  ==========  ==========
hold at FF between the domains          four lanes  five lanes
======================================  ==========  ==========
``clk`` to ``cfg_clk``                  +58.0 ps    +56.7 ps
``cfg_clk`` to ``clk``                  +32.8 ps    +31.5 ps
======================================  ==========  ==========

Flow figures: 943 hold buffers at four lanes (379 on scan hops) and 1,154
at five (559), 51,982 and 66,687 placed cells, setup +41.6 and +40.8 ps at
SS, hold +6.1 and +6.2 ps at FF. The four-lane layout was signed off with
``signoff run signoff/dslash_tile.toml --record``
(``runs/excerpts/23-signoff.txt``)::

    PASS  slack        36 of 36 items passed, 325 s
    SIGNOFF PASS dslash_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8659.9 wire_length_um=5.4472e+05 power_mw=71.447 period_ns=1 setup_slack_ns=0.048549 hold_slack_ns=0.001836 ...

Setup came out at +48.5 ps, but sign-off's worst hold end was again an
input of ``u_bank2.u_macro`` (from ``u_input.low_q[118]``), at +1.8 ps,
where the flow's own extraction gives that path +9.0 ps. Set side by side,
the two reports differ in the wires: sign-off gives the long wire from
``rebuffer1965`` to the macro pin 32.0 ps against the flow's 36.6, the
launch clock arrives 6 ps earlier, and the data path is 4.6 ps shorter.
Sign-off's extraction reads long wires 5 to 10% faster than the flow's, so
a hold end that runs through one loses several ps there. The path also
shows the macro's clock buffer taking its clock from ``clkbuf_leaf_0_clk``,
whose driver is far away: the stage from that net through the buffer took
91.4 ps at FF, where a buffer of the tree beside its driver takes 15 to 25
ps. The choice of net used distance as a way to add delay towards the aim
(run 20), which hangs a long clock wire on a tree net.

Two changes were tried on this, four lanes, from the clock-tree stage:

- The ECO round mends hold up to 10 ps on its extraction. Kept
  (``flow/eco.tcl``).
- A macro's clock buffer took, among the tree nets whose driver is within
  40 um of the pin, the one nearest the aim, and where no driver was that
  near, the nearest net with the buffer beside its driver. Three of the
  four-lane macros have no tree driver within 40 um, so their buffers
  drove 62 to 97 um of wire and their clocks arrived up to 63 ps after the
  registers' mean at SS. Hold repair then put 645 buffers at SRAM inputs,
  against 43 in this run's layout, and 2,054 in all. Not kept: the macros'
  clock buffers stay as in commit dbdfecd, and the long clock wire to
  ``u_bank2.u_macro`` stays, listed as open.

Run 24 signs off both levels with the ECO margin of 10 ps.
