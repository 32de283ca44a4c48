# Global route, judged and repaired before the detailed route

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
set ::clock_tree_built 1
load_corners $out/8_cts.odb

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "after global route"

# Repair on the routes
# Hold repair keeps the setup margin, because on port paths the hold buffers
# otherwise take the setup slack that the first repair won.
keep_clock_tree $clock_max_skew
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
legalize
global_route -end_incremental
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_corners "after repair"

# Reports
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 9_global_route
