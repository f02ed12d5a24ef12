Respin at commit d632b44
========================

The respin is the current RTL, the revision of release 1.2 included, built from scratch by ``make flow``: a new synthesis and a
new draw of every layer, not a release. ``make signoff_respin SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit d632b44
with an empty build folder, in 53 minutes (04:20 to 05:13, 2026-12-26)::

   routed: setup 0.504 ns, hold 0.076 ns
   PASS  drc          3 of 3 items passed, 2266 s
   SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... bench_saturation_groups=65826 synth_cells=71798 cell_area_um2=1.4778e+06 wire_length_um=4.4403e+06
            power_mw=103.41 period_ns=6.451 setup_slack_ns=0.4715 hold_slack_ns=0.082717 ...
   signoff: respin verdict PASS (exit 0), check_floorplan pass, check_clock pass, equiv pass, xcheck pass, scan_sim pass,
            check_grid pass, check_clock_slew pass, check_slices pass, path_class_table pass, density_report pass,
            netlist_bench pass, reset_race pass, handoff pass

The run renewed the ec_engine rows of runs/signoff.csv, which held release 1.1's figures until then.

============================== ====================== ======================
figure                         release 1.2 (run 20)   respin (run 21)
============================== ====================== ======================
setup, slow (sign-off)         +0.796 ns              +0.472 ns
hold, fast (sign-off)          +0.082 ns              +0.083 ns
power at the workload          102.82 mW              103.41 mW
register skew, insertion       138 ps, 1.775 ns       111 ps, 1.778 ns
wire length                    4.4914 m               4.4403 m
global route overflow          4 (release 1.1)        15
============================== ====================== ======================

The respin's worst path runs from the ingest's FIFO count into a write data register of stripe-buffer pair 0
(u_ingest.fifo_count_q[0] to u_stripe_buffer.g_pair[0].g_byte[7].wdata_byte_q[6]), another weak driver on a long wire that
repair leaves alone while it meets timing. Its slack is 0.32 ns below release 1.2's, on a new draw of nearly the same logic,
and the released layout stays the ECO one. The overflow is on gcell edges with free tracks, and detailed routing is
clean.
