Macro clock branch
==================

The nine macros are clocked 0.85 to 1.15 ns ahead of the mean register arrival at the slow
corner, with at most 0.2 ns of slew at their clock pins. The tree builder balances every sink
of a clock, macros included. Its own tree, at a skew limit of 0.1 ns, failed the clock check::

   slow  core_clk  10976  1.648  0.115  1.513  0.001  0.061  0.103  540  0.046
   FAIL: slow core_clk: macro u_coef_memory.u_sram.u_macro/A_CLK leads by 0.055 ns, outside 0.850 to 1.150 ns

Fix
---

The macro clock pins are disconnected before the register tree is built and get a branch of
their own: a driver at the core_clk pin, a second at the mouth of the coefficient channel, one
driver north, one south and one beside it, and a leaf under the pins of each channel. The lead
is then measured at the slow corner, and delay cells are added ahead of the register tree (or at
the root of the branch, were the lead too long) until it reaches 0.95 to 1.10 ns. The lower edge
is 0.95 ns rather than the limit of 0.85 ns, because A_DIN hold is the narrower margin there.

Several shapes of the branch were tried on the same register tree:

=================================================  ==================  ===============  =============
Branch                                             Macro arrival (ns)  Lead, slow (ns)  Pin slew (ns)
=================================================  ==================  ===============  =============
buffers, repeaters every 300 um, leaves            0.87 to 1.13        0.275            0.05
buffers, repeaters every 700 um, leaves            0.70 to 0.96        0.438            0.05
buffers, no repeater, leaves                       0.63 to 0.82        0.483            0.05
inverter pair, drivers on four pins each           0.63 to 0.88        0.651            0.32
inverter pair, branch drivers, leaves (kept)       0.63 to 0.79        0.606            0.05
kept branch, 4 register delay cells                same                1.003            0.05
=================================================  ==================  ===============  =============

The route from the clock pin at the middle of the north edge to the farthest macro is about
2 mm, so the branch cannot arrive much before 0.6 ns at the slow corner. The lead therefore
comes from delay ahead of the register tree, which raises the insertion to about 1.7 ns at the
slow corner, within the 2.0 ns limit.

Check
-----

scripts/check_clock.tcl (``make check_clock``) measures at both corners the insertion, the skew
among registers, the lead of each macro, the clock slew at the macro pins and the distance of the
port registers from the mean. At the fast corner the lead window is scaled by the ratio of the
mean register arrivals. It failed as intended on the stock tree above and on a deliberately
tight skew limit::

   make check_clock CLOCK_ODB=build/ec_engine/8_cts.odb CLOCK_PARASITICS=placement CHECK_LIMITS="clock_max_skew 0.050"
   FAIL: slow core_clk: register skew 0.122 ns, limit 0.050 ns
   FAIL: fast core_clk: register skew 0.110 ns, limit 0.050 ns

The ring clock has its own tree of 376 registers (0.6 ns insertion, under 30 ps skew).
