Bench input drive and the gate simulation
=========================================

The sign-off gate simulation had failed the bench's ring run on both netlists since run 11, from every start::

   fail final/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL at 9013.700 ns: ring write of 0x0d (hops 1):
   header came out as 1 fe80

Runs 11, 13 and 15 listed it as a fault of the sign-off command. That was wrong. The fault lies in how the bench drove the
block.

Cause
-----

The bench's classes wrote every input of the block through the virtual interface (``vif.ring_in_data = ...``), and the
block's ports were connected to those interface members. In the flattened netlist the ring node's hop decrement is plain
continuous logic on ring_in_data[9:8]. Verilator 5.046, which runs the bench for sign-off, does not always evaluate such logic
again after class code writes the member it reads. Its project tracks that class of fault in the threads "Virtual interface
assign from class task generates no trace dumps and doesn't trigger assign statements", "Fix: class assignment to virtual
interface not propagating" and "Fix missing trigger when a virtual-interface task writes a member". The RTL run passed only
because of the order in which the simulator happened to evaluate the RTL.

Fix
---

The classes now write the inputs they want into the interface, and processes of the top module copy them to module variables
that drive the block (tb/README.rst, Input drive). s_axis and m_axis_tready are copied 1 ps after the falling edge of
core_clk and ring_in 1 ps after the falling edge of ring_clk, the edges at which the bench writes them. A reset is copied when
the bench posts to a mailbox, at the time it writes the reset. Every stimulus, check and FIGURE line is unchanged.

Two faults of the first version were found by the runs below before it was kept:

- With a blocking reset copy, the four-state netlist run of reset_phase failed twice ("ring stage still clear after the third
  rising edge of ring_clk after ring_rst_n rose"). Its ring resets sweep in 2 ns steps and some releases fall on a ring_clk
  edge, where the block and the bench's edge counter could take the release in a different order. The copy is now a
  nonblocking assignment, so such an edge takes effect after the clock edge, and the bench reads the reset back as the block
  sees it.
- Reading that value back through a continuous assignment from the module to the interface member failed the reset and
  reset_phase runs on the RTL in Verilator at 63.7 ns (the bench's edge counter never saw the first reset), the same class of
  fault from the reading side. The module now writes the interface member in the same process.

Runs
----

The bench, coverage and mutants were run with ``signoff run --only design,bench,coverage,mutants`` on the RTL at commit
0002406 (before) and at commit fd25537 (after), and the gate simulation with ``signoff run --only gatesim`` at fd25537 on the
synthesized netlist and the final netlist of run 15. ``make netlist_bench`` ran all twelve runs on that final netlist in the
four-state simulator.

===================================== ============================== ==============================
measure                               before (0002406)               after (fd25537)
===================================== ============================== ==============================
bench runs on the RTL                 12 of 12 pass                  12 of 12 pass
FIGURE lines of the 12 runs           as listed below                identical, run by run
line coverage                         99.741% (769 of 771)           99.741% (769 of 771)
branch coverage                       98.765% (320 of 324)           98.765% (320 of 324)
mutants, all / control                30 of 30 / 19 of 20            30 of 30 / 19 of 20
surviving mutant                      101, ``!ans_full_q`` stuck     the same, and no other
gate simulation, both netlists        22 of 24 (ring fails)          24 of 24, four starts each
netlist bench, four-state             12 of 12                       12 of 12
RTL simulation time                   8.2 s                          15.5 s
===================================== ============================== ==============================

FIGURE lines, the same before and after::

   workload   FIGURE sustained_beats_per_cycle 1.0000, FIGURE offset_latency_cycles 4
   encode     FIGURE equal_beats_per_cycle 1.0000, FIGURE offset_latency_cycles 4
   delta      FIGURE delta_beats_per_cycle 1.0000, FIGURE offset_latency_cycles 4
   rebuild    FIGURE offset_latency_cycles 4, FIGURE decode_build_cycles 706
   decode     FIGURE offset_latency_cycles 4, FIGURE decode_build_cycles 706
   collision  FIGURE decode_build_cycles 394
   model      FIGURE offset_latency_cycles 4, FIGURE decode_build_cycles 628

The two ``tool:`` rows of the gate simulation are removed from signoff/pending. ``make netlist_bench`` stays as an own check
of the final netlist in a second simulator.
