name,figure,value
atu_slice,bench_lookup_latency_cycles,13
atu_slice,bench_slots_per_port_cycle,1
atu_slice,cell_area_um2,4250.77
atu_slice,core_area_um2,12922.2
atu_slice,die_area_um2,13418.1
atu_slice,excepted_endpoints,0
atu_slice,exceptions,4
atu_slice,hold_slack_ns,0.009463
atu_slice,period_ns,1.111
atu_slice,power_mw,23.1932
atu_slice,setup_slack_ns,0.001991
atu_slice,synth_cells,19591
atu_slice,timed_endpoints,26422
atu_slice,wire_length_um,190229
whelk_atu,bench_lookup_latency_cycles,13
whelk_atu,bench_slots_per_port_cycle,1
whelk_atu,cell_area_um2,2130.78
whelk_atu,core_area_um2,94453.6
whelk_atu,die_area_um2,95973.5
whelk_atu,excepted_endpoints,8
whelk_atu,exceptions,7
whelk_atu,hold_slack_ns,0.007438
whelk_atu,max_delays_ns,0.3
whelk_atu,period_ns,1.111
whelk_atu,power_mw,115.676
whelk_atu,setup_slack_ns,0.017448
whelk_atu,synth_cells,8638
whelk_atu,timed_endpoints,15562
whelk_atu,wire_length_um,384209
whelk_atu_eco,bench_lookup_latency_cycles,13
whelk_atu_eco,bench_slots_per_port_cycle,1
whelk_atu_eco,cell_area_um2,2084.24
whelk_atu_eco,core_area_um2,94453.6
whelk_atu_eco,die_area_um2,95973.5
whelk_atu_eco,excepted_endpoints,8
whelk_atu_eco,exceptions,7
whelk_atu_eco,hold_slack_ns,0.009019
whelk_atu_eco,max_delays_ns,0.3
whelk_atu_eco,period_ns,1.111
whelk_atu_eco,power_mw,117.076
whelk_atu_eco,setup_slack_ns,0.016547
whelk_atu_eco,synth_cells,8409
whelk_atu_eco,timed_endpoints,15562
whelk_atu_eco,wire_length_um,388323
