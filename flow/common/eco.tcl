# Timing and electrical ECO on the routed database after threshold recovery
# It mends only what misses, on extracted wires, or on a sign-off run's
# parasitics where SPEF_DIR names them.

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
set ::clock_tree_built 1
load_corners $out/11_vt.odb

if {[info exists ::env(SPEF_DIR)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/12_eco.input.spef
  read_spef $out/12_eco.input.spef
}
report_corners "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Net signatures
# A net whose pins are changed or moved by the repair loses its wires, so
# that the router draws it again. Every other net keeps its wiring.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# The ECO mends only what misses, with no margin of its own, to keep the
# patch small. Cells that were there before stay locked while the new and
# resized ones are legalized.
remove_fillers
global_route -start_incremental
repair_design {*}$::repair_margins
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets changed by the repair"
global_route -end_incremental

# Route and fill again
detailed_route -output_drc $out/12_eco.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $out/12_eco.antenna.rpt]
puts "eco: $antenna_violations antenna violations"

save_stage 12_eco

# Timing of the result, after the database is written because the
# extraction drops the router's patches
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/12_eco.spef
read_spef $out/12_eco.spef
report_corners "after the ECO, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
