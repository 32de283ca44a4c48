# Pins by edge, then a buffer on every port
# Each header port stands on the die edge straight in front of the slice pin
# that it feeds: ing* on the south edge under the slice's south pins, egr*
# on the north edge above the slice's north pins. The slices sit on the M5
# track grid, so every such pin lands on a track. The register port and the
# clock, reset, test and scan ports share the west edge beside the north
# strip, where the register port logic sits.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $unit}]

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Centre x of the slice pin on the port's net
proc slice_pin_x {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $::slice_master} continue
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    }
  }
  error "port $name reaches no slice pin"
}

set south_pins [ports_named [dict get $pin_sides bottom]]
set north_pins [ports_named [dict get $pin_sides top]]
set west_pins [ports_named [dict get $pin_sides left]]
set all_pins [llength [$block getBTerms]]
set grouped [expr {[llength $south_pins] + [llength $north_pins] + [llength $west_pins]}]
if {$grouped != $all_pins} {
  error "pin groups hold $grouped of $all_pins ports"
}

# Header ports
foreach name $south_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [slice_pin_x $name] 0] \
    -force_to_die_boundary
}
foreach name $north_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [slice_pin_x $name] $die_top] \
    -force_to_die_boundary
}

# West edge
set slice_top [expr {$slice_y + $slice_height}]
set core_top [expr {$die_top - $core_margin}]
set_io_pin_constraint -pin_names $west_pins -region left:$slice_top-$core_top
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 4 -min_distance_in_tracks -corner_avoidance 2

# Port buffers
# buffer_ports leaves out the clocks and the ports under case analysis.
# test_mode switches in test, so it gets its buffer by hand. scan_en gets
# its tree from the repair after the scan swap has hung every flop on it.
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm test_mode] getNet] getName] \
  -buffer_name test_mode_port_buffer -net_name test_mode_buffered

# The buffers stand at their pins off the rows until global placement, and
# the power grid check would count them as cut off from the rails.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $port_buffer} {
    $inst setPlacementStatus UNPLACED
  }
}
