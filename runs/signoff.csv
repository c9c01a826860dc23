name,figure,value
cpr_partition,bench_latency_cycles,174
cpr_partition,bench_symbols_per_cycle,8
cpr_partition,cell_area_um2,8794.47
cpr_partition,core_area_um2,13726.4
cpr_partition,die_area_um2,14249.8
cpr_partition,excepted_endpoints,0
cpr_partition,exceptions,2
cpr_partition,hold_slack_ns,0.003866
cpr_partition,period_ns,0.689655
cpr_partition,power_mw,48.8644
cpr_partition,setup_slack_ns,0.002046
cpr_partition,synth_cells,47272
cpr_partition,timed_endpoints,53402
cpr_partition,wire_length_um,162771
cpr_top,bench_latency_cycles,174
cpr_top,bench_symbols_per_cycle,8
cpr_top,cell_area_um2,14515.2
cpr_top,core_area_um2,186171
cpr_top,die_area_um2,188154
cpr_top,excepted_endpoints,652
cpr_top,exceptions,6
cpr_top,hold_slack_ns,0.008279
cpr_top,latency_spread_cycles,0
cpr_top,max_delays_ns,0.6896
cpr_top,period_ns,0.689655
cpr_top,power_mw,475.173
cpr_top,setup_slack_ns,0.015576
cpr_top,synth_cells,83736
cpr_top,timed_endpoints,76832
cpr_top,wire_length_um,868047
