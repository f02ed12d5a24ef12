Well spacing at the macro edges
===============================

The kit's DRC deck (main rules, without the extra rules) failed on the GDS of run 07, while LVS
passed::

   FAIL  drc  3 of 4 items passed, 659 s
         fail rule/NW.b1: 68 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
         is 1.8 um' at (432.24, 1288.15) in ec_engine, (432.24, 978.19) in ec_engine, (432.24, 479.23)
         in ec_engine and 65 more

Diagnosis
---------

The markers fell in two groups. Along the pin edge of each bank B macro, the n-well of the SRAM
reaches 0.225 um past its outline, and the channel's first row was an MX row, whose cells carry
VDD and their n-well at the bottom, 0.39 um below the row. With 1.5 um between the pin edge and
the row, 0.885 um of p-well was left against 1.8 um. The channels started on odd rows, so this
hit the four bank B macros and not the bank A ones, which faced R0 rows with p-well at the top.

The other markers (584 edge pairs in all) lay inside the arrays of the first and last macros of
the column, whose back edges face rows of cells. There a fill cell's n-well came within 0.29 um of
the array's n-well at the bottom of the column. A clip of the column alone, checked with the same
deck, reported these as NW.b (same net) instead, so the deck's view of the well nets changes with
what it sees, but in both the cause is a standard-cell n-well right against the macro.

Fix
---

The floorplan gives each pin edge the clearance that its neighbouring row needs: 1.5 um where the
row turns its p-well to the macro, 2.7 um where it turns its n-well (2.7 um also keeps the back
edge 0.30 um clear of a rail). The back gaps now come from the placed macros and channels, and a
band of half a back gap (5 um) beyond the first and last macro is kept free of cells and fill.
check_floorplan.py accepts either clearance at each pin edge.

========================================  ======================  ======================
Item                                      Before (run 07)         After
========================================  ======================  ======================
DRC, main rules                           FAIL, NW.b1 (68)        pass
LVS                                       pass                    pass
channel rows                              15                      15
pin edges to channel (A, B)               1.5, 1.5 um             2.7, 1.5 um
setup at slow, corner capacitance         +0.651 ns               +0.931 ns
hold at fast                              +0.090 ns               +0.088 ns
global route overflow                     0                       0
router violations                         0                       0
design area                               2,271,409 um2 (67%)     2,264,850 um2 (67%)
========================================  ======================  ======================

Sign-off on this layout passed placement, grid, macros, antenna, electrical, slack, constrained,
clocks and routing, with setup +0.916 ns at slow (the flow read +0.931), hold +0.057 ns at fast
(the flow read +0.077), clock latency 1.749 ns, skew 0.131 ns and port skew 0.067 ns by its own
measures, and no router violation. The four-state reset check, the scan shift through all nine
chains and the equivalence of the final netlist with the RTL passed as well.

The channels now start on even rows, and the slack moved with the new placement (setup +0.931 ns
at slow, with one register delay cell instead of two ahead of the tree). The kit's extra rules and
its density rules were not run. The markers inside the SRAM arrays were not examined further once
the layout passed.
