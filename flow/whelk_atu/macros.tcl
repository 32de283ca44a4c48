# Slices in a row along the south edge, directory banks in the north strip
# Slice p stands under its own header pins, unrotated, with the ten buffer
# rows below it. Bank b stands above slice b, flush with the core's north
# edge, east of the slice's configuration pins. Its own pins face west,
# towards the space kept for its logic. Wires over it use M5 and up, so the
# directory and egress pins under it still have a clear run to the north.

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $unit}]

set slices [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getName
}]]
if {[llength $slices] != $slice_count} {
  error "expected $slice_count instances of $slice_master, found [llength $slices]"
}

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  $inst getName
}]]
if {[llength $banks] != $slice_count} {
  error "expected $slice_count instances of $macro_master, found [llength $banks]"
}

# Slices
set slice_x {}
foreach name $slices {
  set x [format %.3f [expr {$slice_end_space + [llength $slice_x] * $slice_pitch}]]
  lappend slice_x $x
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
}

# Configuration pins of the slice
# Each bank stands east of its slice's configuration pins, beyond the space
# kept for its own logic, so that the stage above those pins has room for all
# of them. Pins under a bank could reach their stage only sideways, through
# the rows under the bank.
set slice_cell [$db findMaster $slice_master]
set configuration_x {}
foreach mterm [$slice_cell getMTerms] {
  if {![string match cfg_* [$mterm getName]]} continue
  lappend configuration_x [expr {double([[$mterm getBBox] xMax]) / $unit}]
}
set configuration_right [tcl::mathfunc::max {*}$configuration_x]

# Banks
set bank_cell [$db findMaster $macro_master]
set bank_height [expr {double([$bank_cell getHeight]) / $unit}]
set bank_y [format %.3f [expr {floor(($core_top - $bank_height) / $macro_grid_y) * $macro_grid_y}]]
foreach name $banks x $slice_x {
  set bank_x [format %.3f [expr {ceil(($x + $configuration_right + $bank_logic_width) / $macro_grid_x) * $macro_grid_x}]]
  place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation R0 -exact
}

# Placement regions
source flow/whelk_atu/regions.tcl
