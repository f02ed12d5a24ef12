Release 2.2
===========

Release 2.2 is the commit that adds this run's record to the candidate, commit 3708ab7: the 1.5:1 block of release 2.1 and the
2,050 x 1,720 um derivative of run 30. ``make signoff OUTLINE=r12 SIGNOFF_FLAGS=--record`` ran once at the candidate, in a fresh
clone with an empty build folder, from 16:38 to 17:42 on 2026-12-26 (64 minutes). It built the derivative to GDS at 5.555 ns,
ran the whole sign-off of that layout at both grades side by side, each with the kit's extra DRC rules, ran every own check at
180 MHz and wrote and read back every hand-off view::

   signoff: 46 GB free, both grades side by side
   SIGNOFF PASS ec_engine_r12_f180: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ec_engine_r12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: ec_engine_r12_f180 PASS (exit 0), ec_engine_r12 PASS (exit 0), check_floorplan pass, check_clock pass, equiv pass,
            xcheck pass, scan_sim pass, check_grid pass, check_clock_slew pass, check_slices pass, path_class_table pass,
            density_report pass, netlist_bench pass, reset_race pass, handoff pass

The final DEF has md5 7bd731f1a3bbdf66abad41388bfe8e4d, the same as the layout of run 30. The record check of each run wrote
its 19 figures to runs/signoff.csv under ec_engine_r12_f180 and ec_engine_r12 and left the rows of the other configurations as
they were. The release commit carries that file.

Figures
-------

=================================== ==================== ==================== ==================== ====================
figure                              1.5:1, 180 MHz       derivative, 180 MHz  1.5:1, 155 MHz       derivative, 155 MHz
                                    (release 2.1)                             (release 2.1)
=================================== ==================== ==================== ==================== ====================
power at the workload, slow         101.15 mW            100.16 mW            91.61 mW             90.74 mW
clock                               19.93 mW             19.01 mW             17.40 mW             16.59 mW
sequential                          42.92 mW             42.91 mW             38.32 mW             38.30 mW
combinational                       16.05 mW             16.00 mW             15.02 mW             14.97 mW
macro                               22.25 mW             22.25 mW             20.88 mW             20.88 mW
setup, slow corner                  +0.422 ns            +0.314 ns            +1.318 ns            +1.210 ns
hold, fast corner                   +0.071 ns            +0.070 ns            +0.071 ns            +0.070 ns
IR drop, VDD and VSS                2.45, 1.49 mV        1.41, 1.22 mV        2.11, 1.29 mV        1.22, 1.06 mV
DRC with the extra rules            2,606 s              2,069 s              2,507 s              2,056 s
=================================== ==================== ==================== ==================== ====================

The power goal of signoff/ec_engine_r12_f180.toml (at most 102.8 mW) passed with 2.64 mW to spare, and the period goal with
+0.314 ns. The clock tree of the derivative draws 0.92 mW less than release 2.1's. In the mutant check of both grades the
survivor and the two mutants set aside by rule are those of release 2.1 (103 survives, 21 and 108 set aside and redrawn), and
the extra bench caught the slot busy mutant: 30 of 30 and 19 of 20, 29 of 30 and 19 of 20 by the locked bench alone. The
synthesized netlist is release 2.1's (66,238 cells, 11,622 registers), and the final layout has 1,460,400 um2 of cells, 66.1%
of the core with the macros.

=================================================== =================================================================
own check (at 180 MHz)                              result
=================================================== =================================================================
floorplan (``make check_floorplan``)                outline 2,050 x 1,720 um, each channel at the middle of its slice
                                                    band, no logic in the four column gaps, 60.6% at the start
clock tree, slow (``make check_clock``)             insertion 1.974 ns (limit 2.2 ns), register skew 133 ps, macro lead
                                                    1.030 to 1.093 ns, macro clock slew 0.079 ns, port registers within
                                                    67 ps
clock tree, fast                                    insertion 0.820 ns, skew 64 ps, lead 0.420 to 0.449 ns
clock-path slew (``make check_clock_slew``)         17,473 pins, worst 0.125 ns at slow (clkbuf_0_core_clk/A), 0 over
grid currents (``make check_grid``)                 worst Metal1 segment at 32.2% of its limit, no TopMetal2
slices (``make check_slices``)                      6,656 registers judged, 0 rows from their sites
path classes                                        no failing endpoint at placement, tree or route (plan, Timing of
                                                    the derivative)
equivalence (``make equiv``)                        EQUIVALENT
four-state reset check                              RTL and netlist pass
scan shift                                          9 chains, 11,622 flops, 96 bits through each
netlist bench                                       12 of 12 runs pass on the final netlist at 5.555 ns
reset race                                          8 checks, 0 failures (RACE PASS)
density report                                      Activ 34.2% (kit minimum 35%), metal layers as in Fill
hand-off                                            15 views read back, cell ec_engine, 2,050 x 1,720 um
=================================================== =================================================================

The clock-path slew at the root buffer's input, 0.125 ns, is 13 ps above release 2.1's at the same pin, within the 0.14 ns
limit. The Activ density misses the kit's global minimum by 0.8 points because the column's gaps carry no
filler cells (integration notes, Derivative outline). The whole sign-off does not check density.

At the release commit
---------------------

At the release commit 571b73e, in the same clone, ``signoff run --release`` ran once for each configuration of the
derivative::

   SIGNOFF PASS ec_engine_r12_f180: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ec_engine_r12: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 21 of 21 figures in both. Their DRC ran the kit's main rules only (726 and 761 s), its own choice
above 10,000 cells, and the extra rules ran clean in ``make signoff`` above. ``make flow`` of the 1.5:1 block in the same clone
at the release commit gave release 2.1's final DEF::

   645dbebf5d907aa642e34f0267ec92ee  build/ec_engine/11_final.def

so the 1.5:1 block of release 2.2 is release 2.1's signed-off layout, and its make signoff was not run again.
On that 1.5:1 layout, ``signoff run --release`` for both of its configurations at the release commit, which show that the
record rows of the 1.5:1 block survive the derivative's record::

   SIGNOFF PASS ec_engine_f180: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check at 21 of 21 in both.
