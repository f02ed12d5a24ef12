name,figure,value
ec_engine,bench_decode_build_cycles,706
ec_engine,bench_delta_beats_per_cycle,1
ec_engine,bench_equal_beats_per_cycle,1
ec_engine,bench_offset_latency_cycles,4
ec_engine,bench_saturation_groups,65826
ec_engine,bench_sustained_beats_per_cycle,1
ec_engine,cell_area_um2,1.4684e+06
ec_engine,core_area_um2,3.47991e+06
ec_engine,die_area_um2,3.5305e+06
ec_engine,excepted_endpoints,2436
ec_engine,exceptions,10
ec_engine,hold_slack_ns,0.072317
ec_engine,max_delays_ns,6.451
ec_engine,period_ns,6.451
ec_engine,power_mw,91.4927
ec_engine,setup_slack_ns,1.16768
ec_engine,synth_cells,66371
ec_engine,timed_endpoints,50874
ec_engine,wire_length_um,4.4429e+06
ec_engine_eco,bench_decode_build_cycles,706
ec_engine_eco,bench_delta_beats_per_cycle,1
ec_engine_eco,bench_equal_beats_per_cycle,1
ec_engine_eco,bench_offset_latency_cycles,4
ec_engine_eco,bench_saturation_groups,65826
ec_engine_eco,bench_sustained_beats_per_cycle,1
ec_engine_eco,cell_area_um2,1.48141e+06
ec_engine_eco,core_area_um2,3.47991e+06
ec_engine_eco,die_area_um2,3.5305e+06
ec_engine_eco,excepted_endpoints,2352
ec_engine_eco,exceptions,10
ec_engine_eco,hold_slack_ns,0.08247
ec_engine_eco,max_delays_ns,6.451
ec_engine_eco,period_ns,6.451
ec_engine_eco,power_mw,102.816
ec_engine_eco,setup_slack_ns,0.796408
ec_engine_eco,synth_cells,71798
ec_engine_eco,timed_endpoints,50054
ec_engine_eco,wire_length_um,4.49137e+06
ec_engine_f180,bench_decode_build_cycles,706
ec_engine_f180,bench_delta_beats_per_cycle,1
ec_engine_f180,bench_equal_beats_per_cycle,1
ec_engine_f180,bench_offset_latency_cycles,4
ec_engine_f180,bench_saturation_groups,65826
ec_engine_f180,bench_sustained_beats_per_cycle,1
ec_engine_f180,cell_area_um2,1.4684e+06
ec_engine_f180,core_area_um2,3.47991e+06
ec_engine_f180,die_area_um2,3.5305e+06
ec_engine_f180,excepted_endpoints,2436
ec_engine_f180,exceptions,10
ec_engine_f180,hold_slack_ns,0.072317
ec_engine_f180,max_delays_ns,5.555
ec_engine_f180,period_ns,5.555
ec_engine_f180,power_mw,101.014
ec_engine_f180,setup_slack_ns,0.271678
ec_engine_f180,synth_cells,66371
ec_engine_f180,timed_endpoints,50874
ec_engine_f180,wire_length_um,4.4429e+06
ec_engine_r12,bench_decode_build_cycles,706
ec_engine_r12,bench_delta_beats_per_cycle,1
ec_engine_r12,bench_equal_beats_per_cycle,1
ec_engine_r12,bench_offset_latency_cycles,4
ec_engine_r12,bench_saturation_groups,65826
ec_engine_r12,bench_sustained_beats_per_cycle,1
ec_engine_r12,cell_area_um2,1.47208e+06
ec_engine_r12,core_area_um2,3.47775e+06
ec_engine_r12,die_area_um2,3.526e+06
ec_engine_r12,excepted_endpoints,2436
ec_engine_r12,exceptions,10
ec_engine_r12,hold_slack_ns,0.069197
ec_engine_r12,max_delays_ns,6.451
ec_engine_r12,period_ns,6.451
ec_engine_r12,power_mw,91.6966
ec_engine_r12,setup_slack_ns,1.17183
ec_engine_r12,synth_cells,66371
ec_engine_r12,timed_endpoints,50874
ec_engine_r12,wire_length_um,4.28378e+06
ec_engine_r12_f180,bench_decode_build_cycles,706
ec_engine_r12_f180,bench_delta_beats_per_cycle,1
ec_engine_r12_f180,bench_equal_beats_per_cycle,1
ec_engine_r12_f180,bench_offset_latency_cycles,4
ec_engine_r12_f180,bench_saturation_groups,65826
ec_engine_r12_f180,bench_sustained_beats_per_cycle,1
ec_engine_r12_f180,cell_area_um2,1.47208e+06
ec_engine_r12_f180,core_area_um2,3.47775e+06
ec_engine_r12_f180,die_area_um2,3.526e+06
ec_engine_r12_f180,excepted_endpoints,2436
ec_engine_r12_f180,exceptions,10
ec_engine_r12_f180,hold_slack_ns,0.069197
ec_engine_r12_f180,max_delays_ns,5.555
ec_engine_r12_f180,period_ns,5.555
ec_engine_r12_f180,power_mw,101.275
ec_engine_r12_f180,setup_slack_ns,0.275833
ec_engine_r12_f180,synth_cells,66371
ec_engine_r12_f180,timed_endpoints,50874
ec_engine_r12_f180,wire_length_um,4.28378e+06
