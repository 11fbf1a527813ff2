name,figure,value
lookup_partition,bench_partition_bytes_per_kcycle,1745
lookup_partition,cell_area_um2,5296.11
lookup_partition,core_area_um2,22444.2
lookup_partition,die_area_um2,22997.3
lookup_partition,excepted_endpoints,0
lookup_partition,exceptions,4
lookup_partition,hold_slack_ns,0.001394
lookup_partition,period_ns,1.111
lookup_partition,power_mw,42.8553
lookup_partition,setup_slack_ns,0.053586
lookup_partition,synth_cells,33718
lookup_partition,timed_endpoints,23608
lookup_partition,wire_length_um,326599
