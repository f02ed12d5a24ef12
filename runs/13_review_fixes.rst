Second review: reset race and the five-entry queue
==================================================

The second review of the plan (DR-21 to DR-25) led to two changes of the RTL after the freeze and to new tests. This record
gives the runs that showed each fault, the fix and the figures before and after.

Reset race into the coefficient macro (DR-21)
---------------------------------------------

RTL simulation clears every flip-flop of a reset at one instant, so it cannot show a reset that falls just before an edge.
``make reset_race`` gives each flip-flop of the core and ring resets its own reset wire in a copy of the synthesized netlist, and
a seeded random half of them sees the reset 0.1 ns after the edge instead of 0.1 ns before it. On the netlist of commit
e02552c::

   check a: core reset in a decode build, words outside the target slot: 2560 trials, 0 failures
   check b: core reset in a ring coefficient write: 640 trials, 10 failures
     edge C+3, mask seed 110140: address 0x00 changed 965daa3d98dd9dad -> 94021a0041042c4b; macro writes after the edge: 1:00
   check c: ring reset in a coefficient write crossing: 192 trials, 0 failures
   check d: core reset in a coefficient read answer crossing: 544 trials, 0 failures
   check e: core reset at the end of a decode build, words outside the target slot: 1280 trials, 5 failures
     edge W+132, mask seed 140620: address 0x00 changed 965daa3d98dd9dad -> 0000000000000000; macro writes after the edge: 1:00
   RACE FAIL

The builder's own writes (check a) never went astray: its address and data registers load an edge ahead, so a partial clear can
only drop a write. The command executor was the weak point. In ACCESS the unreset macro address and data registers sampled a
partly cleared slot, index and argument while the write enable survived, and at the end of a build a partly cleared state and
opcode turned the answer into a COEF_WRITE of the failure mask into word 0 of slot 0. A_MEN was cleared only by the synchronized
reset two edges later, so each of these became a write into the encode slot.

The command executor, the decode builder and the core side of the crossing now reset synchronously at the edge that clears A_MEN,
and the two synchronizers from the ring into the core carry no reset (commit b65edd2). The immediate reset now reaches 226
flip-flops of the core instead of 548, and the test passes all 5,216 trials. The builder's grant assertion moved to the top,
because with a random start (``+verilator+rand+reset+2``) the synchronous reset is not in force at the first edges and the
assertion fired at 3 ns.

Full rate at n = k (DR-25)
--------------------------

With four queue entries and last reads k'+1 apart, an 8 + 8 encode ran at 8/9 beat per cycle. A fifth entry and a gap of k'
(commit 24af7f0) give ``FIGURE equal_beats_per_cycle 1.0000`` over ten 8 + 8 groups, and 5 + 5, 3 + 3 and 1 + 1 codes run at one
beat per cycle too, each result beat at the edge of the schedule. The first version counted the queue pointers modulo five in
three bits. Equivalence of the routed netlist with the RTL then ended without a proof, with differences at the east port
register (the checker's lines are in tools/README.rst), because the pointer states 5 to 7 read no entry in the RTL, and the two
netlists fill that gap differently. Naming the reset did not settle it in 20 minutes. One-hot pointer rings select a defined
entry in every state, and the proof passes again in about four minutes.

Routing rings
-------------

The routed check of CI failed on the new layout::

   FAIL: routed_unrouted: 2 faults of the wiring

The router's wiring check had found two rings of Metal1, on a fifo bit of ingest and on a hold register net of lane 1 (its lines
are in tools/README.rst). The router's rule check does not count a ring of a net's own metal, and sign-off routing passed, but
the routed check does. The detailed-route stage now destroys the wires of each net that the wiring check names and routes it
once more with the sound wires held (commit 2b836ec): 0 faults and 0 violations, 19 s more.

Whole runs
----------

``make signoff`` at commit dab49ce (before the routing fix) ended ``SIGNOFF FAIL`` on the record check alone, because the figures
had moved from runs/signoff.csv, with gate simulation open as before. Every own check passed, ``make reset_race`` included.
``make signoff SIGNOFF_FLAGS=--record`` at commit 030b705 rebuilt the layout with the routing fix from a clean build folder
and renewed runs/signoff.csv:

::

   SIGNOFF OPEN ec_engine (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=71887 ... power_mw=103.49 period_ns=6.451 setup_slack_ns=0.59397 hold_slack_ns=0.064424

The record check is not applicable in a run that records. The own checks of ``make signoff`` all passed (floorplan, clock,
equivalence, four-state, scan shift, grid, slices, netlist bench with 12 of 12 runs, reset race). Rerouting the two rings left
every figure as at dab49ce.

=====================================  ================  ================  ================
figure                                 run 11 (9e91508)  dab49ce           030b705
=====================================  ================  ================  ================
synthesized cells                      70,283            71,887            71,887
setup slack, func slow                 +0.856 ns         +0.594 ns         +0.594 ns
hold slack, func fast                  +0.035 ns         +0.064 ns         +0.064 ns
power, workload                        98.96 mW          103.49 mW         103.49 mW
wire length                            4.39 m            4.96 m            4.96 m
8 + 8 encode, beats per cycle          8/9               1.0               1.0
reset race failures (netlist)          15 of 5,216 [1]  0                 0
=====================================  ================  ================  ================

[1] On the netlist of commit e02552c, whose RTL is that of run 11.

The wire length grew by 13% for about 2% more cells. The fifth queue entry adds 1,280 registers at the east edge and the
synchronous reset of the command path reaches about 640 registers, but the growth was not traced to a cause in this run. The
worst setup path at dab49ce is the planned lane data fanout (data_q of lane 18 through a chain of slew buffers to an
xnor2_1 that drives 100 fF in 1.29 ns), not a path of the changed logic. The sign-off gate simulation was tried again at
signoff 1.6d and still leaves the ring node's hop decrement stale, so its ``tool:`` rows stay. (Note of 2026-12-25: the
stale gate came from the bench's input drive through the virtual interface, not from the command; run 16.)
