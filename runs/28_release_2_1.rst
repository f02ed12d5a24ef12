Release 2.1
===========

Release 2.1 is the commit that adds this run's record to the candidate, commit 6ef3818. ``make signoff SIGNOFF_FLAGS=--record``
ran once at the candidate, in a fresh clone with an empty build folder, from 12:17 to 13:27 on 2026-12-26 (70 minutes). It built the layout to
GDS at 5.555 ns, ran the whole sign-off of that layout at both grades side by side, each with the kit's extra DRC rules, ran
every own check at 180 MHz and wrote and read back every hand-off view::

   routed: setup 0.413 ns, hold 0.072 ns, 0 capacitance and 0 slew faults at the slow corner
   signoff: 46 GB free, both grades side by side
   SIGNOFF PASS ec_engine_f180: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: ec_engine_f180 PASS (exit 0), ec_engine PASS (exit 0), check_floorplan pass, check_clock pass, equiv pass,
            xcheck pass, scan_sim pass, check_grid pass, check_clock_slew pass, check_slices pass, path_class_table pass,
            density_report pass, netlist_bench pass, reset_race pass, handoff pass

The final DEF has md5 645dbebf5d907aa642e34f0267ec92ee, the same as the last layout of run 27. The record check of each run
wrote its figures to runs/signoff.csv, which the release commit carries.

Figures
-------

=================================== ==================== ==================== ==================== ====================
figure                              release 2.0, 180 MHz release 2.1, 180 MHz release 2.0, 155 MHz release 2.1, 155 MHz
=================================== ==================== ==================== ==================== ====================
power at the workload, slow         116.73 mW            101.15 mW            105.03 mW            91.61 mW
clock                               22.46 mW             19.93 mW             19.56 mW             17.40 mW
sequential                          55.26 mW             42.92 mW             48.89 mW             38.32 mW
combinational                       16.77 mW             16.05 mW             15.69 mW             15.02 mW
macro                               22.25 mW             22.25 mW             20.88 mW             20.88 mW
setup, slow corner                  +0.421 ns            +0.422 ns            +1.317 ns            +1.318 ns
hold, fast corner                   +0.064 ns            +0.071 ns            +0.064 ns            +0.071 ns
IR drop, VDD and VSS                1.98, 1.61 mV        2.45, 1.49 mV        1.71 mV (VDD)        2.11, 1.29 mV
DRC with the extra rules            2,172 s              2,606 s              2,171 s              2,507 s
=================================== ==================== ==================== ==================== ====================

Both grades ran side by side, the 155 MHz one started 15 minutes after the other. In the mutant check of both, one mutant
survived (``!ans_full_q`` stuck at 1, as in every release), two were set aside by the check's rule, without proof, and drawn
again (21, a clock gate's test enable stuck at 0, which only scan mode shows, and 108, the reset term of the crossing's
command gate, which the note counts among the same kinds), and the extra bench caught the mutant of the slot busy flag on
slot 2: 30 of 30 and 19 of 20 in all, 29 of 30 and 19 of 20 by the locked bench alone, which binds at a release. The power goal of the 180 MHz configuration (at most 102.8 mW) passed with 1.65 mW to spare. The synthesized netlist has
66,238 cells (61,863 logic cells) and 11,622 registers, and the final layout 84,143 placed cells at 66.3% of the core.

=================================================== =================================================================
own check (at 180 MHz)                              result
=================================================== =================================================================
clock tree, slow (``make check_clock``)             insertion 2.037 ns (limit 2.1 ns, Clock tree in the plan), register
                                                    skew 114 ps, macro lead 1.027 to 1.087 ns, macro clock slew 0.080
                                                    ns, port registers within 49 ps
clock tree, fast                                    insertion 0.828 ns, skew 49 ps, lead 0.404 to 0.429 ns
clock-path slew (``make check_clock_slew``)         17,707 pins, worst 0.112 ns at slow (clkbuf_0_core_clk/A), 0 over
grid currents (``make check_grid``)                 worst Metal1 segment at 29.9% of its limit, no TopMetal2
slices (``make check_slices``)                      6,656 registers judged, 0 rows from their sites
path classes                                        no failing endpoint at placement, tree or route; clock-gate enables
                                                    +0.413 ns and FIFO enables +0.580 ns routed
equivalence (``make equiv``)                        EQUIVALENT
four-state reset check                              RTL and netlist: 256 core and 71 ring samples, 0 unknown
scan shift                                          9 chains, 11,622 flops, 96 bits through each
netlist bench                                       12 of 12 runs pass on the final netlist at 5.555 ns
reset race                                          6,650 trials at 5.555 ns, 0 failures
hand-off                                            15 views read back, the constraints of both grades among them
density (chip fill)                                 Metal1 30.5%, Metal2 14.8%, Metal3 20.9%, Metal4 16.1%, Metal5 13.0%,
                                                    TopMetal1 8.2% (the kit's minimum 35% and 25%); Activ 35.3%, GatPoly
                                                    22.0% meet theirs
=================================================== =================================================================

Release check
-------------

At the release commit b5ef67a, which adds runs/signoff.csv as this run wrote it and nothing else, ``signoff run
signoff/ec_engine_f180.toml --release`` ran on the same layout in the same clone, 13:29 to 13:40, and then ``signoff run
signoff/ec_engine.toml --release``, 13:40 to 13:51::

   PASS  drc          3 of 3 items passed, 681 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ec_engine_f180: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their DRC ran the kit's main rules only, its own choice above 10,000 cells; the extra rules ran clean in both runs of
``make signoff`` above. Without the extra bench the mutant of the slot busy flag on slot 2 survives, as the note of each run
says, and the mutant check still passes on the locked bench alone.

Not checked here
----------------

The density rules are left to the chip's fill and fail in the kit's deck as listed. The gate simulation and the power run use
the bench without cell delays, so glitch power is not counted. The SRAM's power and its share of the IR drop rest on its
Liberty tables and abstract, so both are estimates. The extra bench of tests/slot_busy counts in the mutant check of these
runs but not in ``--release``.
