Closure at 180 MHz
==================

The baseline (run 22) met 5.555 ns at sign-off, so closure at 180 MHz was not a hunt for failing classes. It took up, at
their causes, the findings that stood open from release 1.1 and what the flow's own reading of the baseline showed: a clock
trunk at its slew limit, weak drivers on long nets, global route over its adjusted capacity, no spare cells in the west column,
and the grade's new transition limit. Each idea was judged on a full flow run into a build folder of its own (about a minute at
eight threads) by the flow's routed timing, the clock check, the global route's overflow and, where it mattered, sign-off
timing. Flow slack below is the flow's own reading at 5.555 ns (slow corner, scaled extraction).

Steps
-----

========================================================= ========= ======== ========== ================================
step (commit)                                             flow      hold     overflow   kept or not, and why
                                                          setup
========================================================= ========= ======== ========== ================================
baseline (run 22)                                         +0.171    +0.097   1          macro clock spine input 0.15 ns
spare clusters in the west column                         +0.349    +0.080   4          kept (90c6831)
repeater halfway on the macro clock trunk                 +0.270    +0.075   8          kept: spine input under 0.14 ns
channel region adjustment of Metal3 0.1                   +0.280    +0.088   87         not kept: a region's cut adds to
                                                                                        the layer's, it frees nothing
Metal3 adjustment 0.2 to 0.15                             +0.300    +0.084   0          kept (90c6831)
macro spine 30 um further east                            +0.280    +0.090   2          not kept
full global route after the incremental one, 200 rounds   +0.250    +0.093   1          not kept
Metal4 adjustment 0.05 to 0                               +0.306    +0.080   2          not kept
bank select tree, macro clock leaf halfway to the pins    +0.460    +0.079   0          kept (ab52acc)
placement density 0.70 to 0.65                            +0.263    +0.085   0          not kept, 0.68 chosen
placement density 0.68                                    +0.278    +0.090   0          five register tree pins at
                                                                                        0.14 ns on the scaled wires
clock tree to 0.125 ns, density 0.70                      +0.338    +0.082   4          skew 126 ps
clock tree to 0.125 ns, density 0.68                      +0.313    +0.082   0          skew 137 ps
tree -max_skew 0.050 to 0.030                             +0.313    +0.082   0          no change, not kept
clock tree to 0.13 ns, density 0.68                       +0.373    +0.087   0          kept (8159d6e), skew 107 ps
bank select complement tree                               +0.278    +0.077   1          kept (5f1102f)
trees on every wide net (99 nets)                         +0.263    +0.082   1          kept (5f1102f), sign-off timing
                                                                                        +0.277 ns setup, +0.071 ns hold
Metal2 adjustment 0.4 to 0.35                             +0.415    +0.070   0          kept (5f1102f), skew 132 ps
tree -may_skew 0                                          +0.415    +0.070   0          no change in skew, not kept
tree clusters of at most 40 um                            +0.412    +0.078   0          skew 110 ps but five register
                                                                                        delay cells and seven slew faults
========================================================= ========= ======== ========== ================================

Overflow is the number of gcell edges over their adjusted capacity after the repair on the global routes, all with free
tracks. Detailed routing ended with no violation in every run that reached it.

Clock
-----

The flow read the macro clock spine input at 0.15 ns against the 0.14 ns clock-path limit on the slow corner's scaled wires:
one inverter at the clock entry drove about a millimetre of trunk to the coefficient channel. A buffer halfway takes it under
the limit. The leaf of each channel then read 0.20 ns at its input, because the north and south feeds each drove two
channels' worth of 400 um wires to leaves under the macro clock pins. With the leaf halfway between the channel mouth and the
pins, neither the feed nor the leaf drives the whole channel, and the macro branch also came out faster, so the lead
reached 1.04 ns without any delay cell ahead of the register tree.

The register tree was built to the SDC's 0.14 ns at the flow's nominal wires, and one draw (density 0.68) had five tree pins at
0.14 ns on the scaled wires. The flow now sets 0.13 ns on clock paths for the tree and its repairs (0.14 ns over the slow
corner's scale of 1.12 is 0.125 ns; 0.125 ns itself raised the skew to 126 to 137 ps), and the final stage counts clock-path
slew against 0.14 ns on the scaled wires with the data slew. Skew moved between 96 and 137 ps from draw to draw; its outliers
are single clock-gate groups of eight registers at either end.

Long nets
---------

Each slice group's bank select register drives 64 AND-OR cells under the macro pins along the whole channel, and through one
inverter 64 more. Repair left chains of up to eleven buffers on them. A scripted tree on the true net alone took the class
from +0.424 ns routed only as far as the complement's chain. With the inverter beside the register and a tree on each net
(driver, a middle buffer for every eight leaves, a leaf at the centre of every eight loads in their order along the channel),
bank select reads +1.448 ns routed.

The ingest's FIFO count then came up as the worst path (+0.284 ns): the head select and its complement reach 256 multiplexers
in the four channels, and repair had strung thirteen buffers on the way. The same kind of tree now goes on every signal net of
24 or more loads over at least 400 um whose driver is a cell, with the loads grouped by halving the longer side of their box:
99 nets, among them the ingest's selects, the sequencer's flags to every slice group and the decode builder's operand bytes.
The ingest path left the list of worst paths, and the worst path is now logic depth in the decode builder (operand_q through
the GF multiply and reduction into mem_wdata_q).

Routing
-------

The edges over capacity moved with each draw: at the mouth of the coefficient channel (baseline, Metal3 at 0.2), over the
lane array next to the macro spine, and in the west strip (with the wide-net trees). Metal3 at 0.15 cleared the first; with
the clock tree built to 0.125 ns, four edges remained at a density of 0.70 and none at 0.68; with the wide-net trees, Metal2 at
0.35 cleared the last. The kept settings (Metal2 0.35, Metal3 0.15, Metal4 and Metal5 0.05, density 0.68) end global route with no
edge over the adjusted capacity, although the first route before repair still has a few. A region adjustment over the channels
only cuts further (87 edges over), since the router adds a region's cut to the layer's.

Spares, limits and views
------------------------

The west column holds four spare clusters (72 cells), one line of four between the west edge and the macros, so 50 clusters
and 900 cells in all. The run-time SRAM Liberty with the output limit in picofarads removed the RSZ-9601 warning on the 576
SRAM outputs. The hand-off writes the constraints of both grades from the one SDC, and its read-back fails a 180 MHz func file
that gives 6.451 ns (a copy with that period: "gives core_clk periods of 6.451 ns where the grade has 5.555 ns").

SG-1 was run on the project: with a row for a setup miss at 180 MHz in signoff/pending, ``signoff run --only lock`` passes
(2 of 2), and with a tb/pending beside it the run stops with "there are two lists of open items, tb/pending and
signoff/pending; keep one".
