# Metal-only fix on the release 1.4 top: saturating drop counters
# The spares of the plan are rewired, every other cell and wire stays.

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
set ::clock_tree_built 1
load_corners $::env(ECO_START)
source $::env(ECO_PLAN)

set block [ord::get_db_block]

# Start state
# Every instance with its master, place and orientation, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] instances at the start"

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/12_metal_eco.input.spef
read_spef $out/12_metal_eco.input.spef
report_corners "release 1.4, extracted"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc move_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    return
  }
  if {$old ne "NULL"} {
    release $old
    lappend ::changed_nets [$old getName]
    $iterm disconnect
  }
  set net [find_net $net_name]
  release $net
  $iterm connect $net
  lappend ::changed_nets $net_name
}

# Tie nets are dont_touch, and are so again once the edits are done.
set held_nets {}
proc release {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held_nets $net
  }
}

# Spares
# Each spare of the plan must still be a spare: placed fixed, inputs on its
# cluster's tie nets and output open.
set changed_nets {}
foreach entry $eco_spares {
  lassign $entry name output_pin output inputs
  set inst [find_inst $name]
  if {![string match spare_* $name] || ![$inst isFixed]} {
    error "eco: $name is not a fixed spare"
  }
  set cluster [lindex [split $name _] 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} {
      error "eco: $name/[[$iterm getMTerm] getName] is not tied"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "eco: the output of $name is in use"
    }
  }
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    move_pin $inst $pin $net
  }
  move_pin $inst $output_pin $output
}

# The drop entries of each counter move to the gated nets.
foreach entry $eco_moves {
  lassign $entry name pin expected net
  set inst [find_inst $name]
  set current [[$inst findITerm $pin] getNet]
  if {$current eq "NULL" || [$current getName] ne $expected} {
    error "eco: $name/$pin is not on $expected"
  }
  move_pin $inst $pin $net
}

set changed_nets [lsort -unique $changed_nets]
if {$changed_nets ne [lsort -unique $eco_changed_nets]} {
  error "eco: the changed nets differ from the plan's"
}
puts "eco: [llength $eco_spares] spares rewired, [llength $eco_moves] pins moved, [llength $changed_nets] nets to route"

foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach entry $eco_spares {
  [find_inst [lindex $entry 0]] setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}
write_def $out/12_metal_eco.edited.def

# Routing of the changed nets
# The router moves neighbouring wires to make way, so every other net is held
# as special wiring of its own shapes while the changed nets are routed, and
# only their new wires are taken into the edited DEF afterwards. Wire on M1
# would change a base mask, so the changed nets keep to M2 to M7 and reach
# their pins by vias.
set held 0
set changed [dict create]
foreach name $changed_nets {
  dict set changed $name 1
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held"
set_routing_layers -signal M2-M7
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/12_metal_eco.drc.rpt -verbose 1
write_def $out/12_metal_eco.routed.def

# Every cell as it was
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco: new instance $name"
    incr moved
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: $name changed"
    incr moved
  }
}
stop_on $moved "instances added, moved or changed"
stop_on [expr {[dict size $start_cells] - [llength [$block getInsts]]}] "instances removed"

set handle [open $out/changed_nets.txt w]
puts $handle [join $changed_nets "\n"]
close $handle
