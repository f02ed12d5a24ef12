Release 1.0
===========

Release 1.0 is the layout of commit a5bb5de. It was built by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository with an empty build folder, which rebuilt the layout to GDS, ran the whole sign-off with the kit's extra DRC rules,
ran every own check and the density report, and wrote and read back every hand-off view, in 48 minutes (2,874 s). The same layout was
then judged once by ``signoff run signoff/ec_engine.toml --release``.

The run
-------

::

   SIGNOFF OPEN ec_engine (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=71887 die_area_um2=3.5305e+06 ... wire_length_um=4.4638e+06 power_mw=102.06 period_ns=6.451
            setup_slack_ns=0.89876 hold_slack_ns=0.081145 ...
   signoff: verdict OPEN (exit 0), check_floorplan pass, check_clock pass, equiv pass, xcheck pass, scan_sim pass,
            check_grid pass, check_clock_slew pass, check_slices pass, path_class_table pass, density_report pass,
            netlist_bench pass, reset_race pass, handoff pass

The gate simulation failed the ring run (``ring write of 0x0d (hops 1): header came out as 1 fe80``), as in runs 11 and 13.
This record first gave it as a fault of the sign-off command, under the ``tool:`` rows then in signoff/pending. The fault
was the bench's: its classes drove the block's inputs through the virtual interface, which the simulator does not always
follow (run 16). ``make netlist_bench`` passed all twelve runs on the final netlist. The record check is not applicable in
a run that records, and the run renewed runs/signoff.csv. The layout equals that of run 14 (the same DEF), and the flow's own
timing ECO did nothing, since the routed layout met timing (``routed: setup 0.907 ns, hold 0.085 ns``).

A first release run at commit a879298 ended with every part passing but the hand-off read-back::

   FAIL: ec_engine_scan_chains.tsv: flops of the netlist missing (46): spare_centre_0_sdfrbpq_0, ...
   FAIL: ec_engine_slow.spef: leaves drivers without parasitics: Found 598 unannotated drivers.

The read-back was written before the spare cells and took the 46 spare flops, which stand on no chain as planned, for missing
chain flops, and the 598 unconnected spare outputs for unannotated drivers. It now sets both apart by name and still fails on
any other missing flop or driver (shown with one net removed from the slow SPEF). Commit a5bb5de changed only the read-back,
so the layout of both runs is the same.

The release bars
----------------

``signoff run signoff/ec_engine.toml --release`` on the layout of run 15, with the renewed runs/signoff.csv in the clone's
working tree (the file committed after it), took 11 minutes::

   FAIL  gatesim      22 of 24 items passed, 209 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL at 9013.700 ns: ring write of 0x0d (hops 1): ...
           fail final/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL at 9013.700 ns: ring write of 0x0d (hops 1): ...
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ec_engine (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults

Every bar passes but the gate simulation, which a release bar judges without pending rows. The failure came from the bench's
input drive (run 16), not from the command, so release 1.0 failed the release bars on a fault of the project's bench. The record check passes, every
main figure lying within 2% of runs/signoff.csv. The release run's DRC ran the kit's main rules only (its note: "the kit's extra
rules were not run: this is a release of over 10,000 cells"); the ``make signoff`` run of the same layout ran them and was
clean.

Figures against the requirements
--------------------------------

======================================== ============================== ==============================================
requirement                              target                         release 1.0
======================================== ============================== ==============================================
core clock at slow, 5% OCV               155 MHz (6.451 ns)             setup +0.899 ns
hold, slow and fast                      >= 0                           +0.081 ns (fast)
ring clock, scan shift                   50 MHz, 25 MHz                 met in func and shift
sustained throughput                     1 beat per cycle               1.000 (24 + 8 encode), 1.000 (8 + 8), 1.000
                                                                        (delta update)
latency, last read to first result beat  <= 9 core cycles               4
decode build, eight failures             <= 4,000 cycles                706
cells                                    about 92,000                   71,887 synthesized, 66,800 logic cells
die                                      1.5:1, 62% at the start        2,300 x 1,535 um, 61.9% at the start, 66.6% final
register skew, insertion                 <= 150 ps, <= 2.0 ns           105 ps, 1.800 ns (slow)
SRAM clock lead                          0.85 to 1.15 ns                1.013 to 1.090 ns (slow)
clock-path slew                          <= 0.14 ns                     0.112 ns (slow)
static IR drop per rail                  <= 2% (21.6 mV)                1.66 mV on VDD, 1.38 mV on VSS
power (estimate)                         about 200 mW planned           102.1 mW at the sustained workload
slice placement                          <= 2 rows                      0 rows
DRC, LVS                                 clean                          clean (density left to the chip's fill)
hand-off                                 GDS, LEF, netlist, SDC, ...    13 views written and read back
======================================== ============================== ==============================================

Not met or not run
------------------

The block is not signed off at release 1.0, because the gate simulation failed the ring run (the bench's fault, mended in
run 16, signed off in release 1.1). Density is not met on the metals and is left to the
chip's fill (``make density_report``: Metal1 to Metal5 14.0 to 30.6%, TopMetal1 8.2%, TopMetal2 0%). No functional ECO has
been made, so its configuration does not exist yet.
