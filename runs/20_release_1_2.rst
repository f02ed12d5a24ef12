Release 1.2
===========

Release 1.2 is the ECO layout of commit d632b44: the routed database of release 1.1 with the revision of run 19 joined by
spare cells and metal. It was built by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository with an
empty build folder, which rebuilt release 1.1 from commit a35b11b, synthesized the changed RTL, applied eco/patch.tcl, ran the
whole sign-off of the ECO layout (signoff/ec_engine_eco.toml) with the kit's extra DRC rules, ran every own check, the ECO
netlist check and the mask list on it, and wrote and read back every hand-off view, in 64 minutes (02:59 to 04:03,
2026-12-26). The same layout was then judged once by ``signoff run signoff/ec_engine_eco.toml --release``.

The run
-------

::

   release 1.1: DEF md5 73c3384744773d5f93e6ae68d495f29b, as released
   eco: 19 spare cells used, 51 nets routed again
   eco: 191095 cells, all as in the release
   final: worst slack max 0.803 tns max 0.000 worst slack min 0.086 tns min 0.000
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  frozen       11 of 11 items passed, 416 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS ec_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... bench_saturation_groups=65826 synth_cells=71798 cell_area_um2=1.4814e+06 wire_length_um=4.4914e+06
            power_mw=102.82 period_ns=6.451 setup_slack_ns=0.79641 hold_slack_ns=0.08247 ...
   frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=56
   signoff: release 1.2 (ECO) verdict PASS (exit 0), eco_checks pass, eco_handoff pass

The rebuilt release 1.1 is the DEF of run 18, byte for byte, and the ECO DEF of the run (md5
795a373a55e4d8be501d2d8adcb188cb) is the same as that of the working build of run 19. The frozen check held ports, pins, pin
order, outline, placement, base layers, clock tree, netlist, TopVia1 and TopMetal1 against release 1.1, with the 19 spares and
the four cells whose input moves to a spare's output as the only allowed changes. The goals include the ECO's own: no cell
added, removed, resized or moved, and at least 65,536 groups in the saturation run. The equivalence check compared the ECO
netlist with the resynthesized RTL's netlist, and the gate simulation ran every bench run, the saturation run among them, on
both. The record check is not applicable in a run that records, and the run wrote 19 figures of ec_engine_eco into
runs/signoff.csv.

The own checks (eco_checks) all passed on the ECO layout: floorplan and scan targets, clock tree (insertion 1.775 ns, skew
138 ps, SRAM lead 0.979 to 1.045 ns at slow), equivalence (EQUIVALENT), four-state reset check, scan shift through all nine
chains, grid (TopMetal2 absent, worst segment 37.8% of the Metal1 limit), clock-path slew (0.112 ns at slow), slices (0 rows),
path classes, density, ``make netlist_bench`` (12 of 12), reset race (6,554 trials, 0 failures), ``make eco_check`` (0 of
23,244 sink pins differ), the mask list and its self-test.

Notes of the sign-off command, written down here: the bench's runs took 56 s in all, over its 40 s aim; the RTL check proves
37,675 of its 37,687 compare points and rests 12 (the decode builder's failure counter) on 20,000 random cycles; power comes
from zero-delay activity; the SRAM macros are black boxes to LVS and DRC; the whole run does not check density.

The release bars
----------------

``signoff run signoff/ec_engine_eco.toml --release --out build/signoff/release`` on the layout of run 20, with the renewed
runs/signoff.csv in the clone's working tree (the file committed after it), took 13 minutes::

   PASS  frozen       11 of 11 items passed, 310 s
   PASS  gatesim      24 of 24 items passed, 310 s
   PASS  drc          3 of 3 items passed, 763 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ec_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Every release bar passes. The record check compares every main figure with the ec_engine_eco rows of runs/signoff.csv. The
release run's DRC ran the kit's main rules only, as the command chooses above 10,000 cells; the ``make signoff`` run of the
same layout ran the extra rules as well and was clean.

Against release 1.1
-------------------

============================== ====================== ======================
figure                         release 1.1 (run 18)   release 1.2 (run 20)
============================== ====================== ======================
setup, slow                    +0.796 ns              +0.796 ns
hold, fast                     +0.082 ns              +0.082 ns
power at the workload          102.81 mW              102.82 mW
IR drop VDD, VSS               1.22 mV, 1.46 mV       1.22 mV, 1.46 mV
worst load at slow             255.4 fF of 300 fF     255.4 fF of 300 fF
wire length                    4.4871 m               4.4914 m
cells added, moved, resized    -                      0, 0, 0
spare cells used, left         0, 828                 19, 809
masks changed                  -                      Metal1 to Metal5, Via1 to Via4
ID                             0xec01                 0xec02
============================== ====================== ======================

Not met or not run
------------------

Density is not met on the metals and is left to the chip's fill (``make density_report``: Metal1 to Metal5 13.1 to 30.6%,
TopMetal1 8.2%, TopMetal2 0%; Activ 35.35% and GatPoly 21.90%, as in release 1.1). One mutant of the sign-off draw survives
in a state that the crossing's handshake cannot reach. The respin's whole sign-off was not part of this run.
