name,figure,value
brotli_verifier,bench_cycles,182052
brotli_verifier,bench_lane_symbols_per_cycle,0.4041
brotli_verifier,bench_spill_symbols_per_cycle,0.0947
brotli_verifier,bench_workload_end_ns,209635
brotli_verifier,bench_workload_start_ns,457
brotli_verifier,cell_area_um2,31006.7
brotli_verifier,core_area_um2,69066
brotli_verifier,die_area_um2,71418
brotli_verifier,die_aspect,1.58575
brotli_verifier,excepted_endpoints,324
brotli_verifier,exceptions,8
brotli_verifier,hold_slack_ns,0.007969
brotli_verifier,max_delays_ns,11.149
brotli_verifier,period_ns,1.149
brotli_verifier,power_mw,109.635
brotli_verifier,setup_slack_ns,0.006677
brotli_verifier,synth_cells,201256
brotli_verifier,timed_endpoints,141728
brotli_verifier,wire_length_um,1.52446e+06
brotli_verifier_eco,bench_cycles,182052
brotli_verifier_eco,bench_lane_symbols_per_cycle,0.4041
brotli_verifier_eco,bench_spill_symbols_per_cycle,0.0947
brotli_verifier_eco,bench_workload_end_ns,209635
brotli_verifier_eco,bench_workload_start_ns,457
brotli_verifier_eco,cell_area_um2,31006.7
brotli_verifier_eco,core_area_um2,69066
brotli_verifier_eco,die_area_um2,71418
brotli_verifier_eco,die_aspect,1.58575
brotli_verifier_eco,excepted_endpoints,324
brotli_verifier_eco,exceptions,8
brotli_verifier_eco,hold_slack_ns,0.007969
brotli_verifier_eco,max_delays_ns,11.111
brotli_verifier_eco,period_ns,1.111
brotli_verifier_eco,power_mw,112.225
brotli_verifier_eco,setup_slack_ns,0.010039
brotli_verifier_eco,synth_cells,201256
brotli_verifier_eco,timed_endpoints,141728
brotli_verifier_eco,wire_length_um,1.52446e+06
