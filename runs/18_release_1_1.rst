Release 1.1
===========

Release 1.1 is the layout of commit a35b11b. It was built by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository with an empty build folder, which rebuilt the layout to GDS, ran the whole sign-off with the kit's extra DRC rules,
ran every own check and the density report, and wrote and read back every hand-off view, in 50 minutes (23:39 to 00:29,
2026-12-25 to 26). The same layout was then judged once by ``signoff run signoff/ec_engine.toml --release``.

The run
-------

::

   PASS  gatesim      24 of 24 items passed, 214 s
   PASS  drc          3 of 3 items passed, 2214 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=71887 die_area_um2=3.5305e+06 core_area_um2=3.4799e+06 cell_area_um2=1.4814e+06
            wire_length_um=4.4871e+06 power_mw=102.81 period_ns=6.451 setup_slack_ns=0.79588 hold_slack_ns=0.082446 ...
   signoff: verdict PASS (exit 0), check_floorplan pass, check_clock pass, equiv pass, xcheck pass, scan_sim pass,
            check_grid pass, check_clock_slew pass, check_slices pass, path_class_table pass, density_report pass,
            netlist_bench pass, reset_race pass, handoff pass

The lock check compared the project with the locked limits (cell ceiling 144,000). The record check is not applicable in a
run that records, and the run renewed runs/signoff.csv. The routed layout is the one of run 17 (the same DEF), and the flow's
ECO did nothing, since the routed layout met timing and no driver was over its limit at the slow corner::

   capacitance at the slow corner: 0 drivers over their limit with wires scaled by 1.12
   routed: setup 0.803 ns, hold 0.086 ns

Notes of the sign-off command, written down here: the RTL check proves 37,675 of its 37,687 compare points and rests 12 (the
decode builder's failure counter) on 20,000 random cycles, while ``make equiv`` proves the final netlist equal to the RTL in
full; power comes from zero-delay activity, so glitch power is left out; the SRAM macros are black boxes to LVS; the whole
run does not check density.

The release bars
----------------

``signoff run signoff/ec_engine.toml --release --out build/signoff/release`` on the layout of run 18, with the renewed
runs/signoff.csv in the clone's working tree (the file committed after it), took 12 minutes::

   PASS  gatesim      24 of 24 items passed, 254 s
   PASS  drc          3 of 3 items passed, 722 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passes. The record check compares every main figure with runs/signoff.csv. The release run's DRC ran the
kit's main rules only, as the command chooses above 10,000 cells; the ``make signoff`` run of the same layout ran the extra
rules as well and was clean.

Figures against the requirements
--------------------------------

======================================== ============================== ==============================================
requirement                              target                         release 1.1
======================================== ============================== ==============================================
core clock at slow, 5% OCV               155 MHz (6.451 ns)             setup +0.796 ns
hold, slow and fast                      >= 0                           +0.082 ns (fast)
ring clock, scan shift                   50 MHz, 25 MHz                 met in func and shift
sustained throughput                     1 beat per cycle               1.000 (24 + 8 encode), 1.000 (8 + 8), 1.000
                                                                        (delta update)
latency, last read to first result beat  <= 9 core cycles               4
decode build, eight failures             <= 4,000 cycles                706
cells                                    about 92,000                   71,887 synthesized, 66,800 logic cells
die                                      1.5:1, 62% at the start        2,300 x 1,535 um, 61.9% at the start, 66.7% final
register skew, insertion                 <= 150 ps, <= 2.0 ns           138 ps, 1.775 ns (slow)
SRAM clock lead                          0.85 to 1.15 ns                0.979 to 1.045 ns (slow)
clock-path slew                          <= 0.14 ns                     0.112 ns (slow)
capacitance at slow                      Liberty limits                 255 fF of 300 fF at worst
static IR drop per rail                  <= 2% (21.6 mV)                1.22 mV on VDD, 1.46 mV on VSS
power (estimate)                         about 200 mW planned           102.8 mW at the sustained workload
slice placement                          <= 2 rows                      0 rows
DRC, LVS                                 clean                          clean (density left to the chip's fill)
reset race                               no wrong word or beat          0 of 6,554 trials
hand-off                                 GDS, LEF, netlist, SDC, ...    13 views written and read back
======================================== ============================== ==============================================

Against release 1.0 the setup slack fell from +0.899 to +0.796 ns and the register skew rose from 105 to 138 ps, both on the
new draw that the capacitance limits started at placement (run 17). The worst path is now in the decode builder (a
coefficient service byte register into rows_q, weak drivers on long wires).

Not met or not run
------------------

Density is not met on the metals and is left to the chip's fill (``make density_report``: Metal1 to Metal5 13.1 to 30.6%,
TopMetal1 8.2%, TopMetal2 0%). The global route ends four tracks over the adjusted capacity on four gcell edges, all with
free tracks. One mutant survives in a state that the crossing's handshake cannot reach. No functional ECO has been made, so its
configuration does not exist yet.
