# Clock trees of the top, then timing repair against them at both corners

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
source flow/$level/backend/insertion.tcl
load_corners $out/7_place.odb

# Layout tool settings
# What OpenROAD's commands cannot set comes from a hook of the tool's own,
# when the make include names one. The database keeps it for later stages.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  set hook [file join $::env(LAYOUT_HOOKS) ${level}_cts.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Port buffers
# Ports that the scan stitch reached after the floorplan, and scan_en with
# its repair tree, have no buffer of their own at the pin yet. Every such
# port gets one, placed at the pin. Clocks get theirs from the tree.
proc pin_location {bterm} {
  global unit
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

set db [ord::get_db]
set buffer_master [$db findMaster $port_buffer]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set base [regsub -all {[][]} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [pin_location $bterm] \
      -buffer_name ${base}port_buffer -net_name ${base}port_net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master ${base}port_buffer]
    set port_net [odb::dbNet_create $block ${base}port_net]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [pin_location $bterm] x y
    $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: buffer on port $name"
  incr buffered
}
global_connect
legalize
puts "cts: $buffered ports buffered"

# core_clk and axi_clk trees
# The slices and banks stay on the register tree. The builder takes the
# slices' own insertion from their model, so their clock pins come early by
# it and the registers inside see the clock with the top's registers.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[clock_tree_limits $clock_max_skew]
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_insertion "after the tree"

# Trims
# Each trim adds buffers of the tree's own cells, so that it follows the tree
# from corner to corner, one at a time until the gap is under half a buffer.
proc close_gap {measure add} {
  set start [uplevel 1 $measure]
  set gap $start
  set step $gap
  set count 0
  while {$gap > $step / 2.0} {
    uplevel 1 $add
    incr count
    set gap [uplevel 1 $measure]
    # The first buffer at a port takes the load off the port's driver, so the
    # step is judged from the average of all added.
    set step [expr {($start - $gap) / $count}]
    if {$step <= 0} {
      if {$count >= 3} {
        error "$count delay buffers made the gap no smaller"
      }
      set step $gap
    }
  }
  list $count $gap
}

proc core_mean {} {
  set values [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_master} continue
    get_property $pin arrival_max_rise
  }]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Each measure follows a legalization, because the new buffers stand on one
# spot until then and their wires read short.
proc axi_gap {} {
  legalize
  estimate_parasitics -placement
  set values [lmap pin [all_registers -clock axi_clk -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  expr {[core_mean] - [tcl::mathop::+ {*}$values] / [llength $values]}
}

proc slice_gap {pin} {
  legalize
  estimate_parasitics -placement
  expr {[core_mean] + $::slice_trim_offset - [get_property $pin arrival_max_rise] - [slice_insertion SS]}
}

# axi_clk brought to core_clk
# The axi tree is small and sits at its pins, so it ends some 400 ps ahead of
# the core tree, and every crossing between them would need hold buffers.
# Buffers at its root delay it until its mean arrival at SS meets the core
# registers' mean.
set axi_port [$block findBTerm axi_clk]
lassign [pin_location $axi_port] x y
lassign [close_gap axi_gap {
  set stage [insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $axi_delay_buffer \
    -location [list [expr {$x + 5.0}] $y] -buffer_name axi_clock_delay -net_name axi_clock_delay]
  [[$stage findITerm Y] getNet] setSigType CLOCK
}] count gap
puts [format "cts: axi_clk delayed by %d buffers, %.0f ps from core_clk" $count $gap]

# Slices brought to the top's registers
# The builder balances a slice pin against the latest register inside, which
# leaves the mean of those registers some 20 to 40 ps ahead of the top's at
# SS. That much comes off the header inputs, whose path in the top is a port
# buffer alone, so each slice pin gets its own delay buffers.
foreach slice [get_cells -filter "ref_name == $slice_master" *] {
  set pin [get_pins -of_objects $slice -filter "name == core_clk"]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [get_full_name $slice]
  lassign [close_gap {slice_gap $pin} {
    set stage [insert_buffer -load_pins [list $pin] -buffer_cell $clock_delay_buffer \
      -location [list [expr {double($pin_x) / $unit}] [expr {double($pin_y) / $unit + 2.0}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    [[$stage findITerm Y] getNet] setSigType CLOCK
  }] count gap
  # The last stage takes the size of the tree's flavour that leaves the
  # smallest gap, since one whole stage is about as wide as the window.
  set last ""
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set last [get_cells -of_objects $driver]
  }
  if {$count > 0 && $last ne "" && [string match *_clock_delay* [get_full_name $last]]} {
    set best [get_property $last ref_name]
    set best_gap $gap
    foreach size $slice_trim_sizes {
      replace_cell $last $size
      set trial [slice_gap $pin]
      if {abs($trial) < abs($best_gap)} {
        set best $size
        set best_gap $trial
      }
    }
    replace_cell $last $best
    set gap [slice_gap $pin]
  }
  puts [format "cts: %s clock delayed by %d buffers, %.0f ps from its aim" $name $count $gap]
}
legalize
# Keeping the tree with a skew limit lets timing repair move its leaves a
# little. Without it, repair leaves a tree that was edited by hand alone.
keep_clock_tree $clock_max_skew

# Timing against the tree
read_sdc $sdc
estimate_parasitics -placement
report_corners "after the tree"
report_insertion "after the axi delay"

repair_design {*}$::repair_margins {*}$repair_design_tool_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
report_insertion "after repair"

# Reports
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_clock_latency -include_internal_latency
report_cts
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_cts
