Clock-path slew at the clock port
=================================

Sign-off of commit 00eb40e (run 35's 1.5:1 layout, DEF md5 d93c6be5...) found three clock-tree pins over the SDC's
clock-path limit of 0.14 ns at the slow corner, in both modes and at both grades, which sign-off's own electrical check
does not judge::

   ec_engine:electrical:slew/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_core_clk/A 0.1496 ns (at most 0.14),
      macro_clock_root/A 0.1489 ns (at most 0.14); 3 are over the SDC's limit on clock paths

``make check_clock_slew`` had passed the same layout with 0.125 ns at the tree root.

Cause
-----

The core_clk port drove two cells: the register tree's root buffer (clkbuf_0_core_clk, sg13g2_buf_16) and the inverter at
the head of the macro branch (macro_clock_root, sg13g2_inv_16), 58 fF of pins and 22 fF of wire behind the SDC's assumed
driver, sg13g2_buf_4. Read in OpenROAD, the timer that sign-off runs, on the sign-off run's slow parasitics, the port's net
gives 0.1480 ns at the port, 0.1496 ns at the root buffer and 0.1489 ns at the inverter. The clock-slew check ran in the
layout tool's timer, which on the same parasitics gives every load of the net its driver's slew (0.1246 ns at all three
pins), so it passed. The flow's tree stage could not see the fault either, for the same reason.

Run 36's derivative layout (DEF md5 d4ec15b5...), read by the new check, has two pins just over the limit, clkbuf_0__001136_/Y
and clkbuf_leaf_0__001136_/A at 0.1407 and 0.1408 ns (the old check gave 0.112 ns at worst); its port net stays under.

Fix
---

Commit 496d441 gives the port a single load: a sg13g2_buf_16 beside the pin (core_clock_input, 16 fF of pin) feeds the
tree root and the macro branch, placed and kept like the macro branch's cells before the SRAM lead is measured. The delay
cells that bring the lead into its window now hang on the buffer's output net.

With the buffer alone the derivative's new layout failed the new check at two ingest clock gates,
u_ingest.g_entry[1].g_byte[16] and [17], at 0.1462 and 0.1439 ns. The tree builder had put them on one net with four stripe
buffer gates and a tree buffer about 850 um east (clknet_leaf_28_core_clk, 920 um from the driver to the far gate, 180 fF of
wire). Two options of the tree builder were tried on the derivative, each from the same placed database at eight threads:

=================================================== ============== ============ ============ ==================
tree option                                         worst slew     setup, 180   hold         insertion, skew
=================================================== ============== ============ ============ ==================
none (buffer alone)                                 0.1462 ns      +0.204 ns    +0.020 ns    not measured
largest sink cluster 250 um                         0.1459 ns      +0.165 ns    +0.063 ns    not measured
tree wires of at most 400 um                        0.1288 ns      +0.276 ns    +0.069 ns    1.965 ns, 115 ps
both                                                not measured   +0.041 ns    +0.070 ns    tree 2.2 ns alone
=================================================== ============== ============ ============ ==================

Slew is from the new check on sign-off's slow parasitics, setup and hold from ``signoff run --only
parasitics,slack,clocks`` at 180 MHz (the last row from the flow's LEF cut view), insertion and skew from ``make
check_clock``. With tree wires cut at 400 um the derivative passes (DEF md5 6622e87d...). That layout kept a Metal1 ring at
the driver pin of a lane hold register (u_lane_array.g_lane[5].u_lane.g_row[0].u_mac.hold_q[0]) after detailed route,
through the stage's retry of the net and through two other seeds, and CI's routed check failed on it. Commit fa5addd routes
such a net again up to three times, the later tries with the next seed and the vias kept inside the pins, which clears it on
the second try (DEF md5 7350ce7c...). A first ``make signoff OUTLINE=r12`` of the 6622e87d layout, at 6e905a9 from 04:16,
ended in SIGNOFF PASS at 180 MHz (setup +0.276 ns, hold +0.069 ns) and was stopped in the 155 MHz run when the layout was
replaced. On the 1.5:1 block the same
option also met the slew (0.1201 ns), but sign-off's extraction found net19908 partly extracted, two pieces that the router's
own wiring check joins, so the rule stays the derivative's (``clock_buffer_distance`` in flow/outline_r12.tcl), and the
1.5:1 block keeps the tree that the builder draws, which meets the limit with the buffer alone (0.1277 ns, DEF md5
8d7cec6c...).

Commit 72b7a17 moves ``make check_clock_slew`` to OpenROAD on the final DEF and sign-off's parasitics. Run on run 35's
layout it fails with the three pins above in both modes at slow, and passes at typical (0.1000 ns) and fast (0.0698 ns).

make signoff of both outlines
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of 72b7a17 with an empty build folder from 02:41, and ``make
signoff OUTLINE=r12 SIGNOFF_FLAGS=--record`` from a fresh clone of fa5addd from 05:48, beside the 1.5:1 block's black-box
LVS. The flow at fa5addd gives the 1.5:1 block's DEF of 72b7a17 unchanged, since its detailed route has no net to route
again::

   SIGNOFF PASS ec_engine_f180: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ec_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ec_engine_r12_f180: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ec_engine_r12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's checkout. Both flows gave the DEFs of the trials above.

=================================== ==================== ==================== ==================== ====================
figure                              1.5:1, run 35        1.5:1, run 37        derivative, run 36   derivative, run 37
=================================== ==================== ==================== ==================== ====================
setup at 180 / 155 MHz, slow        +0.227 / +1.123 ns   +0.272 / +1.168 ns   +0.328 / +1.224 ns   +0.276 / +1.172 ns
hold, fast                          +0.082 ns            +0.072 ns            +0.026 ns            +0.069 ns
power at 180 / 155 MHz              100.97 / 91.46 mW    101.01 / 91.49 mW    101.13 / 91.58 mW    101.28 / 91.70 mW
clock power at 180 MHz              19.77 mW             19.80 mW             19.85 mW             20.05 mW
IR drop, worst rail, 180 MHz        1.53 mV              1.53 mV              1.37 mV              1.84 mV
clock insertion, skew, slow         1.929 ns, 139 ps     1.912 ns, 133 ps     1.890 ns, 133 ps     1.965 ns, 115 ps
SRAM clock lead, slow               1.001 to 1.061 ns    0.971 to 1.032 ns    0.969 to 1.038 ns    1.016 to 1.090 ns
clock-path slew, sign-off's timer   0.1496 ns (over)     0.1277 ns            0.1408 ns (over)     0.1288 ns
grid current, worst Metal1          36.1%                37.5%                37.7%                36.2%
final cell area                     1,469,370 um2        1,468,399 um2        1,467,521 um2        1,472,077 um2
final DEF md5                       d93c6be5...          8d7cec6c...          d4ec15b5...          7350ce7c...
=================================== ==================== ==================== ==================== ====================

The clock-path slew of runs 35 and 36 is the new check's reading of those layouts; the check of those runs had passed them
with 0.125 and 0.112 ns. The 1.5:1 block's worst setup path at 180 MHz is still the ingest's FIFO count to a bank B address of
the stripe buffer (u_ingest.fifo_count_q[0] to u_stripe_buffer.g_pair[0].addr_b_q[0], +0.272 ns); its own checks all passed (floorplan
at 60.7% starting utilization, clock tree, equivalence, four-state, scan shift, grid, clock-path slew, slices with 0 rows,
path classes, density report, netlist bench, reset race with 0 failures in 6,650 trials), and the hand-off read back 18
views and the CDL, with the probe and the trial passing. Its two LVS parts ran beside the derivative's sign-off runs and
a CI run, which made them slower, and the run ended at 06:15::

   FAIL: lvs: ec_engine.gds does not match ec_engine.cdl (deep mode, 46:08.81 wall, 2.5 GB peak, ...)
   lvs_blackbox: ec_engine.gds matches ec_engine.cdl (deep mode, 44:20.97 wall, 2.4 GB peak,
                 RM_IHPSG13_1P_256x64_c2_bm_bist as black boxes)
   signoff: ec_engine_f180 PASS (exit 0), ec_engine PASS (exit 0), check_floorplan pass, check_clock pass,
            equiv pass, xcheck pass, scan_sim pass, check_grid pass, check_clock_slew pass, check_slices pass,
            path_class_table pass, density_report pass, netlist_bench pass, reset_race pass, handoff pass, lvs FAIL,
            lvs_blackbox pass

The LVS with the SRAMs extracted fails in the kit's SRAM leaf cells as in runs 32 to 36.

The derivative's clone stood beside the project's lock, so its lock check ran and passed. Its 180 MHz run passed with setup
+0.276 ns (u_ingest.fifo_count_q[1] to u_stripe_buffer.g_pair[0].addr_a_q[7]) and hold +0.069 ns (s_axis_tdata[230] to the
ingest's input register, in both modes), and its hand-off read back 18 views and the CDL, with the probe and the trial
passing. Its 155 MHz run passed at 07:17 (setup +1.172 ns, 91.70 mW). By 07:35 its own floorplan, clock tree, equivalence, four-state, scan shift, grid, clock-path slew
(0.1288 ns), slice and path-class checks had passed; the netlist bench, the reset race and the two LVS parts had not run
when main landed, and the stop ends them. The derivative's clock insertion, skew, SRAM lead and clock-path slew in the table
are ``make check_clock`` and ``make check_clock_slew`` in the working checkout on the same DEF (md5 7350ce7c...), the latter
on the run's sign-off parasitics, which the run's own checks then repeated with the same results.
