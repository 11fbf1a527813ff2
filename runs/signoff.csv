name,figure,value
firefinch_dfa,bench_partition_bytes_per_kcycle,1665
firefinch_dfa,cell_area_um2,8604.81
firefinch_dfa,core_area_um2,144635
firefinch_dfa,die_area_um2,146384
firefinch_dfa,excepted_endpoints,24
firefinch_dfa,exceptions,8
firefinch_dfa,hold_slack_ns,0.00647
firefinch_dfa,max_delays_ns,1.111
firefinch_dfa,period_ns,1.111
firefinch_dfa,power_mw,207.467
firefinch_dfa,setup_slack_ns,0.036632
firefinch_dfa,synth_cells,44368
firefinch_dfa,timed_endpoints,45808
firefinch_dfa,wire_length_um,627622
lookup_partition,bench_partition_bytes_per_kcycle,1665
lookup_partition,cell_area_um2,5106.63
lookup_partition,core_area_um2,22444.2
lookup_partition,die_area_um2,22997.3
lookup_partition,excepted_endpoints,0
lookup_partition,exceptions,4
lookup_partition,hold_slack_ns,0.003736
lookup_partition,period_ns,1.111
lookup_partition,power_mw,43.075
lookup_partition,setup_slack_ns,0.0447
lookup_partition,synth_cells,33718
lookup_partition,timed_endpoints,23608
lookup_partition,wire_length_um,330093
