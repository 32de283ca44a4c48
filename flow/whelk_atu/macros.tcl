# Slices in a row along the south edge, directory banks in the north strip
# Slice p stands under its own header pins, unrotated, with the ten buffer
# rows below it. Bank b stands flush with the core's north edge over the east
# end of slice b, where the slice has no pins, with its own pins facing the
# register file and crossbar: bank 0 mirrored, facing east, the others west.
# So no bank stands over the configuration, directory or egress pins, and the
# middle of the strip, where the crossbar, register file and error log
# gather, has no bank in it. Wires over a bank use M5 and up.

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

# Banks
set bank_cell [$db findMaster $macro_master]
set bank_width [expr {double([$bank_cell getWidth]) / $unit}]
set bank_height [expr {double([$bank_cell getHeight]) / $unit}]
set bank_y [format %.3f [expr {floor(($core_top - $bank_height) / $macro_grid_y) * $macro_grid_y}]]
foreach name $banks x $slice_x orientation $bank_orientations {
  set bank_x [format %.3f [expr {round(($x + $slice_width - $bank_width) / $macro_grid_x) * $macro_grid_x}]]
  place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation $orientation -exact
}

# Placement regions
source flow/whelk_atu/regions.tcl
