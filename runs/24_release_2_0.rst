Release 2.0
===========

Release 2.0 is commit dd7cb47. ``make signoff SIGNOFF_FLAGS=--record`` ran once there, in a fresh clone with an empty build
folder, from 07:07 to 08:13 on 2026-12-26 (65 minutes). It built the layout to GDS at 5.555 ns, ran the whole sign-off of that
layout at both grades side by side, each with the kit's extra DRC rules, ran every own check at 180 MHz and wrote and read back
every hand-off view::

   routed: setup 0.415 ns, hold 0.070 ns, 0 capacitance and 0 slew faults at the slow corner
   signoff: 46 GB free, both grades side by side
   SIGNOFF PASS ec_engine_f180: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: ec_engine_f180 PASS (exit 0), ec_engine PASS (exit 0),, check_floorplan pass, check_clock pass, equiv pass,
            xcheck pass, scan_sim pass, check_grid pass, check_clock_slew pass, check_slices pass, path_class_table pass,
            density_report pass, netlist_bench pass, reset_race pass, handoff pass

The record check of each run wrote its figures to runs/signoff.csv (the first rows of ec_engine_f180, and new rows of
ec_engine, which held the respin of run 21). The final DEF has md5 b2d2186a7c100f3a231c982bb4c11ef2, the same as the last
closure run of run 23 at eight threads.

Both runs went side by side, the 155 MHz one started 15 minutes after the other. The free memory fell to 7.5 GB at 07:31, when
the second run was in its first ten minutes and the first in its DRC, and stayed above that for the rest.

``signoff run signoff/ec_engine_f180.toml --release`` then ran on the same layout in the same clone (see below).

Figures
-------

=================================== ==================== ==================== ====================
figure                              release 1.2 (run 20) release 2.0, 180 MHz release 2.0, 155 MHz
=================================== ==================== ==================== ====================
period                              6.451 ns             5.555 ns             6.451 ns
setup, slow corner                  +0.796 ns            +0.421 ns            +1.317 ns
hold, fast corner                   +0.082 ns            +0.064 ns            +0.064 ns
power at the workload, slow         102.8 mW             116.7 mW             105.0 mW
IR drop, worst rail                 1.46 mV              1.98 mV (0.18%)      1.71 mV (0.16%)
bench, twelve RTL runs              44.9 s               56 s                 46 s
DRC with the extra rules            2,756 s              2,172 s              2,171 s
=================================== ==================== ==================== ====================

The synthesized netlist has 71,946 cells (66,816 logic cells), and the final layout 89,672 placed cells at 67.6% of the core.
The power of each grade comes from its own run of the sustained workload at its period.

=================================================== =================================================================
own check (at 180 MHz)                              result
=================================================== =================================================================
clock tree, slow (``make check_clock``)             insertion 1.896 ns, register skew 132 ps, macro lead 1.016 to
                                                    1.077 ns, macro clock slew 0.083 ns, port registers within 35 ps
clock tree, fast                                    insertion 0.783 ns, skew 54 ps, lead 0.408 to 0.436 ns
clock-path slew (``make check_clock_slew``)         16,747 pins, worst 0.112 ns at slow (macro_clock_root/A), 0 over
grid currents (``make check_grid``)                 worst Metal1 segment at 38.4% of its limit, no TopMetal2
slices (``make check_slices``)                      6,656 registers judged, 0 rows from their sites
path classes                                        no failing endpoint at placement, tree or route (plan, Path classes)
equivalence (``make equiv``)                        EQUIVALENT
four-state reset check                              RTL and netlist: 256 core and 71 ring samples, 0 unknown
scan shift                                          9 chains, 11,622 flops, 96 bits through each
netlist bench                                       12 of 12 runs pass on the final netlist at 5.555 ns
reset race                                          6,554 trials, 0 failures (see below)
hand-off                                            15 views read back, the constraints of both grades among them
density (chip fill)                                 Metal1 30.9%, Metal2 15.0%, Metal3 21.3%, Metal4 16.7%, Metal5 13.5%,
                                                    TopMetal1 8.2% (the kit's minimum 35% and 25%); Activ 35.6%, GatPoly
                                                    21.8% meet theirs
=================================================== =================================================================

The reset race of this run ran its bench at the default core period of 6.451 ns, since it did not yet take the grade's period.
It runs on the synthesized netlist, which the layout does not change. After the release the race takes the period from
CORE_PERIOD like the other own checks, and at 5.555 ns on the same synthesized netlist it passed 6,650 trials with 0 failures
(window b, which counts core edges, is three edges longer); with ``+skip_refill=3`` it failed, as before.

Release check
-------------

``signoff run signoff/ec_engine_f180.toml --release`` on the same layout and the runs/signoff.csv that the record had just
written, 08:15 to 08:27::

   PASS  drc          3 of 3 items passed, 684 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ec_engine_f180: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC ran the kit's main rules only, its own choice above 10,000 cells; the extra rules ran clean in both runs of
``make signoff`` above. ``signoff run signoff/ec_engine.toml --release`` on the same layout afterwards also ended in SIGNOFF
PASS, with 30 checks passed and the record 21 of 21 (703 s).

Not checked here
----------------

The density rules are left to the chip's fill and fail in the kit's deck as listed. The gate simulation and the power run use
the bench without cell delays, so glitch power is not counted. The SRAM's power and its share of the IR drop rest on its Liberty
tables and abstract, so both are estimates.
