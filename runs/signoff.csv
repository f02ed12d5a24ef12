name,figure,value
ec_engine,bench_decode_build_cycles,706
ec_engine,bench_delta_beats_per_cycle,1
ec_engine,bench_equal_beats_per_cycle,1
ec_engine,bench_offset_latency_cycles,4
ec_engine,bench_sustained_beats_per_cycle,1
ec_engine,cell_area_um2,1.48141e+06
ec_engine,core_area_um2,3.47991e+06
ec_engine,die_area_um2,3.5305e+06
ec_engine,excepted_endpoints,2352
ec_engine,exceptions,10
ec_engine,hold_slack_ns,0.082446
ec_engine,max_delays_ns,6.451
ec_engine,period_ns,6.451
ec_engine,power_mw,102.814
ec_engine,setup_slack_ns,0.795877
ec_engine,synth_cells,71887
ec_engine,timed_endpoints,50054
ec_engine,wire_length_um,4.48707e+06
