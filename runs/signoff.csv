name,figure,value
atu_slice,bench_lookup_latency_cycles,13
atu_slice,bench_slots_per_port_cycle,1
atu_slice,cell_area_um2,4142.44
atu_slice,core_area_um2,12922.2
atu_slice,die_area_um2,13418.1
atu_slice,excepted_endpoints,0
atu_slice,exceptions,4
atu_slice,hold_slack_ns,0.009823
atu_slice,period_ns,1.111
atu_slice,power_mw,23.0633
atu_slice,setup_slack_ns,0.001335
atu_slice,synth_cells,19622
atu_slice,timed_endpoints,26066
atu_slice,wire_length_um,193831
