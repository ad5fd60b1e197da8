name,figure,value
tpe,bench_hit_latency_cycles,12
tpe,bench_segment_cycles,2
tpe,bench_throughput_gbps,237.9
tpe,cell_area_um2,19116.3
tpe,core_area_um2,63171.6
tpe,die_area_um2,65406.7
tpe,excepted_endpoints,0
tpe,exceptions,2
tpe,hold_slack_ns,0.011148
tpe,period_ns,1
tpe,power_mw,101.854
tpe,setup_slack_ns,0.013398
tpe,synth_cells,115448
tpe,timed_endpoints,92540
tpe,wire_length_um,1.22718e+06
tpe_eco,bench_hit_latency_cycles,12
tpe_eco,bench_segment_cycles,2
tpe_eco,bench_throughput_gbps,247.3
tpe_eco,cell_area_um2,19139.1
tpe_eco,core_area_um2,63171.6
tpe_eco,die_area_um2,65406.7
tpe_eco,eco_touched_cells,597
tpe_eco,excepted_endpoints,0
tpe_eco,exceptions,2
tpe_eco,hold_slack_ns,0.011974
tpe_eco,period_ns,0.962
tpe_eco,power_mw,104.558
tpe_eco,setup_slack_ns,-0.037474
tpe_eco,synth_cells,115448
tpe_eco,timed_endpoints,92540
tpe_eco,wire_length_um,1.22768e+06
