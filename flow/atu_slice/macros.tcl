# Leaf banks in two columns on the west and east edges
# The macro pins are all on its left edge, so the east column stays R0 and the
# west column is mirrored (MY) to face its pins to the centre. Bank 0 and 1
# stand on the west, 2 and 3 on the east, the lower index on top. The columns
# are flush with the core's north edge, which leaves the south of the slice
# free across its full width for the splitter and window match.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  $inst getName
}]]
if {[llength $banks] != 4} {
  error "expected 4 instances of $macro_master, found [llength $banks]"
}

set master [[ord::get_db] findMaster $macro_master]
set width [expr {double([$master getWidth]) / $unit}]
set height [expr {double([$master getHeight]) / $unit}]
set core_left [expr {double([$core xMin]) / $unit}]
set core_right [expr {double([$core xMax]) / $unit}]
set core_top [expr {double([$core yMax]) / $unit}]

set west_x [expr {ceil($core_left / $macro_grid_x) * $macro_grid_x}]
set east_x [expr {floor(($core_right - $width) / $macro_grid_x) * $macro_grid_x}]
set upper_y [expr {floor(($core_top - $height) / $macro_grid_y) * $macro_grid_y}]
set lower_y [expr {floor(($upper_y - $height) / $macro_grid_y) * $macro_grid_y}]

place_macro -macro_name [lindex $banks 0] -location [list $west_x $upper_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $west_x $lower_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 2] -location [list $east_x $upper_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 3] -location [list $east_x $lower_y] -orientation R0 -exact
