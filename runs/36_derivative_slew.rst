Derivative slew at sign-off's cut resistance
============================================

Run 35 left the derivative's new layout with two slew faults at sign-off, at the slow corner in both modes::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_stripe_buffer.g_pair[0].enable_b_q$_DFF_P_/D 0.7724 ns
        (at most 0.75), u_stripe_buffer.g_pair[1].enable_b_q$_DFF_P_/D 0.7506 ns (at most 0.75)

Cause
-----

Both pins hang on one net, driven by rebuffer17981 (sg13g2_inv_16 at 856, 505 um) to the bank B enable registers of pairs
0, 1 and 2, about 1,400 um of wire up the column. The flow's final view read 0.394 ns at the far pin. Sign-off's extraction
script sets the cut layers to the technology LEF's resistances (Cont 22 ohms, Via1 to Via4 20, TopVia1 4, TopVia2 2.2) and
then runs the kit's extraction rules, while the flow keeps the 2 ohms a cut of the platform's RC script. The net came to
2,791 ohms at sign-off and 1,354 ohms in the flow, with the same 0.35 pF. Over the 1,485 nets of more than 200 ohms the ratio
was 1.6 at the 10th percentile, 2.2 at the median and 2.8 at the 90th. Setup barely depends on it: the flow's routed setup
and sign-off's agreed (+0.328 ns), because the critical paths are short. Scaling the wire resistance of the extraction rules
instead (a trial at 2.8 times) did not reproduce sign-off, since short nets with many cuts stayed low and long ones went high.

Fix
---

Commit 0db5052 gives the final stage a second slow view after its routed ECO: the cut layers take the resistances of the
technology LEF, read from the LEF by a query of its cut layers, the layout is extracted again, and the data transitions over
the SDC's 0.75 ns are counted with the clock paths left out, which the clock-slew check judges on sign-off's parasitics. Any
such fault starts a routed ECO of slew alone (no hold repair) that keeps setup to the routed margin.

=========================== ===================================== =====================================
final stage                 1.5:1 block                           derivative
=========================== ===================================== =====================================
first view, routed          +0.300 ns, hold +0.074 ns             +0.328 ns, hold +0.097 ns
LEF cut view                +0.199 ns, 0 data slew faults         +0.288 ns, 2 data slew faults
after the slew repair       not run, layout unchanged             +0.288 ns, 0 data slew faults
final DEF md5               d93c6be5febffcd08b69a76c4d899c9f      d4ec15b5f08a74cd26f5ca2a850bd9de
=========================== ===================================== =====================================

A first version ran the repair with the default setup margin of 0, and setup fell to +0.090 ns on the repaired view, so the
routed margin was added. With every resistance of the first view's SPEF scaled by 2.8, a probe had found the same two pins in the
derivative and none in the 1.5:1 block. On the repaired layout ``signoff run --only electrical,slack,clocks`` passed at 180 MHz (setup
+0.328 ns, hold +0.026 ns).

make signoff of the derivative at 0db5052
-----------------------------------------

``make signoff OUTLINE=r12 SIGNOFF_FLAGS=--record`` ran from a fresh clone with an empty build folder from 17:06, the 1.5:1
block's black-box LVS of run 35 beside it for its first 27 minutes::

   SIGNOFF PASS ec_engine_r12_f180: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ec_engine_r12: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=================================== ==================== ==================== ====================
figure, derivative                  release 2.2          run 36, 180 MHz      run 36, 155 MHz
=================================== ==================== ==================== ====================
power at the workload, slow         100.16 mW            101.13 mW            91.58 mW
clock, sequential, combinational    19.01, 42.91, 16.00  19.85, 43.01, 16.02  17.32, 38.40, 14.99
setup, slow corner                  +0.314 ns            +0.328 ns            +1.224 ns
hold, fast corner                   +0.070 ns            +0.026 ns            +0.026 ns
IR drop, VDD and VSS                1.41, 1.22 mV        1.32, 1.37 mV        1.14, 1.18 mV
clock insertion, skew, slow         1.974 ns, 133 ps     1.890 ns, 133 ps
SRAM clock lead, slow               1.030 to 1.093 ns    0.969 to 1.038 ns
clock-path slew, worst              0.125 ns             0.112 ns
grid current, worst Metal1          32.2%                37.7%
final cell area                     1,460,400 um2        1,467,521 um2
=================================== ==================== ==================== ====================

The power goal holds with 1.67 mW to spare. The worst hold path is in shift mode at the fast corner, s_axis_tdata[124] to the
ingest's input register (+0.026 ns); in functional mode hold is +0.139 ns or more. After its repair the global route has 2 gcell edges
3 tracks over their adjusted capacity, both with free tracks. Every own check passed (floorplan at 60.7% starting utilization, clock tree, equivalence, four-state, scan
shift, grid, clock-path slew, slices with 0 rows, path classes, density report with Activ at 34.19%, netlist bench 12 of 12,
reset race). The mutant draw is run 35's: 0 and 12 caught by the extra benches only, 103 survives, 22 and 108 set aside.

The hand-off failed its read-back::

   FAIL: ec_engine_typ.spef: holds 84675 nets, the netlist 84676
   FAIL: ec_engine_typ.spef: leaves drivers without parasitics: ... 2 not of spare cells: load_slew20958/X, rebuffer17981/Y

The final SPEF, from which the hand-off parasitics and models are made, had been written before the slew repair. Commit
db0305c extracts the first view again after the repair and writes it as the final SPEF; the final DEF stays d4ec15b5...
and the 1.5:1 block is untouched. ``make handoff OUTLINE=r12`` at that commit, in the working build folder with the same
layout, 18:08 to 18:39, passed: 18 views and the CDL read back, the probe (the
kit's antenna deck on the repaired probe with 0 markers) and the trial timing with every port within its budget.

The two LVS parts ran last, on the layout copy with the fill cells as shapes, and the run ended at 18:49::

   FAIL: lvs: ec_engine.gds does not match ec_engine.cdl (deep mode, 21:44.95 wall, 2.4 GB peak, ...)
   lvs_blackbox: ec_engine.gds matches ec_engine.cdl (deep mode, 22:18.66 wall, 2.3 GB peak,
                 RM_IHPSG13_1P_256x64_c2_bm_bist as black boxes)
   signoff: ec_engine_r12_f180 PASS (exit 0), ec_engine_r12 PASS (exit 0), check_floorplan pass, check_clock pass,
            equiv pass, xcheck pass, scan_sim pass, check_grid pass, check_clock_slew pass, check_slices pass,
            path_class_table pass, density_report pass, netlist_bench pass, reset_race pass, handoff FAIL, lvs FAIL,
            lvs_blackbox pass

The LVS with the SRAMs extracted fails in the kit's SRAM leaf cells as in runs 32 to 35. The record check wrote the 19
figures of each grade to runs/signoff.csv under ec_engine_r12_f180 and ec_engine_r12.
