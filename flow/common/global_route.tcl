# Global route, judged and repaired before the detailed route

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
set ::clock_tree_built 1
load_corners $out/8_cts.odb

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow, counted from the congestion report: the tracks by which the gcell
# edges listed there exceed their derated capacity. The router writes the
# report only where some edge is over, so an earlier run's report goes first.
set congestion_report $out/9_global_route.congestion.rpt
proc overflow_tracks {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set edges [regexp -all -line {^violation type:} $text]
  set tracks 0
  set counted 0
  foreach {- over} [regexp -all -inline -line {congestion:([0-9]+)} $text] {
    incr tracks $over
    incr counted
  }
  if {[string trim $text] eq ""} {
    return 0
  }
  if {$edges == 0 || $counted != $edges} {
    error "congestion report $report: $edges entries, $counted with an overflow figure"
  }
  return $tracks
}
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
set first_overflow [overflow_tracks $congestion_report]
estimate_parasitics -global_routing
report_corners "after global route"

# Repair on the routes
# Hold repair keeps the setup margin, because on port paths the hold buffers
# otherwise take the setup slack that the first repair won.
keep_clock_tree $clock_max_skew
global_route -start_incremental
repair_design {*}$::repair_margins
# A level whose tree stage repaired its test nets apart does so again here.
if {[info exists test_net_repair] && $test_net_repair} {
  repair_test_nets
}
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
legalize
file delete -force $congestion_report
global_route -end_incremental
set repair_overflow [overflow_tracks $congestion_report]
# The incremental update routes only the nets that the repair touched, around
# all the others, and at the top it left up to 7 tracks of overflow beside the
# banks' bottom corners where a full route had none. A full route then goes
# over every net again, with the repair in place.
set incremental_overflow $repair_overflow
if {$repair_overflow > 0} {
  file delete -force $congestion_report
  global_route -congestion_report_file $congestion_report -verbose
  set repair_overflow [overflow_tracks $congestion_report]
}
puts "global route overflow: $first_overflow tracks after the first route, $incremental_overflow after the\
  incremental update of the repair, $repair_overflow after the repair"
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

# Detailed routing starts only from a global route with no overflow.
stop_on $repair_overflow "tracks of global-route overflow after the repair"
