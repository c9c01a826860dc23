name,figure,value
cpr_partition,bench_latency_cycles,174
cpr_partition,bench_symbols_per_cycle,8
cpr_partition,cell_area_um2,8859.62
cpr_partition,core_area_um2,13726.4
cpr_partition,die_area_um2,14249.8
cpr_partition,excepted_endpoints,0
cpr_partition,exceptions,2
cpr_partition,hold_slack_ns,0.004023
cpr_partition,period_ns,0.689655
cpr_partition,power_mw,49.1582
cpr_partition,setup_slack_ns,5.6e-05
cpr_partition,synth_cells,48325
cpr_partition,timed_endpoints,52968
cpr_partition,wire_length_um,157488
