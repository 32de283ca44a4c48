# Clock tree, then timing repair against the tree at both corners

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
load_corners $out/7_place.odb

# Layout tool settings
# What OpenROAD's commands cannot set comes from a hook of the tool's own,
# when the make include names one.
set clock_tree_tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  set hook [file join $::env(LAYOUT_HOOKS) ${level}_cts.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}

# Port buffers
# Every port that switches gets a buffer of its own at the pin, which the
# later repairs keep. Constant ports and the clock are left out.
buffer_ports -inputs -outputs
legalize
# Macro clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, which costs hold buffers on every macro input. The pins come
# off the clock here and are hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  lappend macro_pins $iterm [$net getName]
  $iterm disconnect
}
puts "cts: [expr {[llength $macro_pins] / 2}] macro clock pins taken off the clock"

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[clock_tree_limits $clock_max_skew] \
  {*}$clock_tree_tool_options

# Macros onto the register tree
# Each macro gets a buffer of its own, driven by the parent net of the
# nearest leaf buffer that clocks registers alone, so that it sees the
# register latency without loading that leaf. Leaves behind a clock gate
# never qualify, because the walk to the root passes buffers only.
proc reaches_root {net root} {
  while {[$net getName] ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc clocks_registers_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set unit [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm Y] getNet]
  if {$leaf ne "NULL" && [clocks_registers_only $leaf]} {
    lappend leaves $inst
  }
}

set index 0
foreach {iterm root} $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [reaches_root [[$inst findITerm Y] getNet] $root]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for [[$iterm getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Beside the pin, on the side facing the core
  set offset [expr {3 * $unit}]
  if {$pin_x < $die_middle} {
    set x [expr {$pin_x + $offset}]
  } else {
    set x [expr {$pin_x - $offset - [[$best getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set microns [expr {$best_distance / double($unit)}]
  puts "cts: [[$iterm getInst] getName] on [$buffer getName] from [$parent getName], [format %.1f $microns] um from the nearest leaf"
  incr index
}
legalize
# Keeping the tree with a skew limit lets timing repair move its leaves a
# little. Without it, repair leaves a tree that was edited by hand alone.
keep_clock_tree $clock_max_skew

# Timing against the tree
# The port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_corners "after the tree"

repair_design {*}$::repair_margins {*}$repair_design_tool_options
repair_timing -setup -setup_margin $setup_margin

repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_test_nets
legalize
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"

# Reports
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_cts
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_cts
