# Timing-driven global placement with the chains stitched, then repair of
# slew and load, legalization and the checks that CI holds the layout to

source flow/common/setup.tcl
load_design $out/6_scan_stitch.odb

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
# scan_en and test_mode are constant in the constraints, so the repair
# needs the layout tool's own option to buffer them.
repair_design {*}$::repair_margins {*}$repair_design_tool_options
if {[info exists place_repair_timing] && $place_repair_timing} {
  repair_timing -setup
}
legalize
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Constraints
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $out/7_place.check_setup.rpt
set handle [open $out/7_place.check_setup.rpt]
set setup_text [read $handle]
close $handle
puts $setup_text
# The spare flops' clock pins are tied low on purpose (flow/common/spares.tcl),
# so a list of unclocked pins that names only those, each on its cluster's
# tie-low net, is no fault. Any other pin in it is.
set problems 0
foreach section [regexp -all -inline -line {^Warning:.*(?:\n  \S+)*} $setup_text] {
  set lines [split $section "\n"]
  set pins [lmap line [lrange $lines 1 end] {string trim $line}]
  set spare_only [expr {[string match "*unclocked register/latch pins*" [lindex $lines 0]] && [llength $pins] > 0}]
  foreach pin $pins {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {![regexp {^spare_[0-9]+_flop_[0-9]+/CLK$} $pin] || $iterm eq "NULL" || [$iterm getNet] eq "NULL" ||
        ![regexp {^spare_[0-9]+_zero$} [[$iterm getNet] getName]]} {
      set spare_only 0
    }
  }
  if {!$spare_only} {
    incr problems
  }
}
stop_on $problems "constraint problems in check_setup"

# Timing at the slow corner
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_place
