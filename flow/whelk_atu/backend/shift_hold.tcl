# Hold in scan shift, repaired on the clock tree stage's database
# Shift mode has constraints of its own (a scan clock on each clock port, every
# port against it), so it is read in a session of its own. Its hold misses
# are scan paths and the removal checks of the reset synchronizers.

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
load_corners $out/8_cts.odb

estimate_parasitics -placement
report_corners "shift, before repair"
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_hold -hold_margin $shift_hold_margin

# The setup repair of later stages, in functional mode, sees these buffers as
# needless, above all those on the resets, whose hold is false there. They
# are kept.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
}
puts "shift: $kept hold cells kept from later repairs"
legalize
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners "shift, after repair"
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1

save_stage 8_cts
