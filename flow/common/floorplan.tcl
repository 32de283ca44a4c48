# Floorplan: outline, rows, tracks, macros, pins and taps

source flow/common/setup.tcl
load_design $out/1_synth.v

set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box -site $site
source $kit/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/$level/macros.tcl
source flow/$level/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Macro legality
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro $name lies outside the die"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr faults
    }
  }
}
stop_on $faults "macro placement faults"
puts "macros: [llength $macros] placed, legal"

save_stage 2_floorplan
