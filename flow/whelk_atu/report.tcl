# Timing by path group and cell counts of the placed top

source flow/common/setup.tcl
load_design $out/7_place.odb
estimate_parasitics -placement

# Path groups
# The slices are timed by their model, so a path out of a slice starts at its
# clock pin and passes its output pin, and a path into it ends at its input.
group_path -name crossbar -through [get_pins u_slice*/dir_req_*]
group_path -name response -to [get_pins u_slice*/dir_rsp_*]
group_path -name configuration -through [get_pins u_slice*/cfg_*]
group_path -name header_in -from [get_ports {ing*_valid ing*_hdr[*] ing*_sideband[*] egr*_ready}]
group_path -name header_out -to [get_ports {ing*_ready egr*_valid egr*_hdr[*] egr*_payload[*]}]

set report $out/7_place.groups.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_wns >> $report
report_tns >> $report
foreach group {crossbar response configuration header_in header_out axi_clk core_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 3 -digits 1 \
    -fields {slew cap fanout} >> $report
}

# Cell counts
# The top's own logic, without the slices, banks, taps and fill.
set block [ord::get_db_block]
set counts [dict create]
set area 0.0
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts "macro $name"
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    dict incr counts physical
    continue
  }
  switch -glob $name {
    SDFH* - DFF* {set kind flops}
    ICG* {set kind {clock gates}}
    BUF* - HB* {set kind buffers}
    INV* {set kind inverters}
    TIE* {set kind ties}
    default {set kind logic}
  }
  dict incr counts $kind
  dict incr counts {standard cells}
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set handle [open $report a]
puts $handle "Cell counts"
dict for {kind count} $counts {
  puts $handle [format "  %-28s %7d" $kind $count]
}
puts $handle [format "  %-28s %9.1f um2" {standard cell area} $area]
close $handle
