# Functional ECO on the released top: per-port drop counters
# The routed database of the release takes the new registers with their
# cones from the resynthesized netlist, and a patch of the register file's
# read path. No cell of the release moves.

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
source flow/$level/backend/insertion.tcl
source flow/$level/eco/settings.tcl
set ::clock_tree_built 1
load_corners $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/12_eco_logic.input.spef
read_spef $out/12_eco_logic.input.spef
report_corners "release, extracted"
report_insertion "release, extracted"

# Start state
set start_insts [dict create]
set handle [open $out/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start_insts [$inst getName] 1
  puts $handle [$inst getName]
}
close $handle
source flow/$level/eco/signatures.tcl
record_signatures

remove_fillers
global_route -start_incremental

# New registers and their cones
source $::env(ECO_CONES)

proc scan_master {master} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([RL])$} $master -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return $master
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

set new_insts {}
foreach {name master} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend new_insts $inst
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach {name pin net} $eco_pins {
  [[find_inst $name] findITerm $pin] connect [$block findNet $net]
}
foreach {name pin kind source} $eco_leaves {
  switch $kind {
    pin {
      set net [pin_net {*}$source]
    }
    port {
      set net [[$block findBTerm $source] getNet]
    }
    default {
      error "eco: leaf of kind $kind at $name/$pin"
    }
  }
  [[find_inst $name] findITerm $pin] connect $net
}
puts "eco: [llength $new_insts] cells of the new registers' cones, $eco_registers registers"

# Read path
# The register file answers 0x0040 to 0x004C with the counter that
# op_addr[3:2] selects, and no longer flags those addresses as errors. Only
# the data and error registers change. In the cycle that loads them the old
# logic gives 0 and 1 for these addresses, so an AO21 adds the counter to the
# data and an AND2 clears the error, unless the write's strobes are short.
set gate_count 0
proc gate {master args} {
  global block db gate_count new_insts
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] eco_read_$gate_count]
  set output [odb::dbNet_create $block eco_read_net_$gate_count]
  incr gate_count
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  lappend new_insts $inst
  return $output
}

# Registers by their RTL name, without the database's escapes and the
# synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  dict set registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  dict get $::registers $name
}

proc register_output {name} {
  [[register $name] findITerm QN] getNet
}

proc address {bit} {
  register_output "u_regfile.op_addr\[$bit\]"
}

set decode_high [gate AND4x1 A [address 15] B [address 14] C [address 13] D [address 12]]
set decode_middle [gate AND4x1 A [address 11] B [address 10] C [address 9] D [address 8]]
set address_6 [gate INVx1 A [address 6]]
set decode_low [gate AND4x1 A [address 7] B $address_6 C [address 5] D [address 4]]
set state_0 [gate INVx1 A [register_output "u_regfile.state\[0\]"]]
set execute [gate AND3x1 A $state_0 B [register_output "u_regfile.state\[1\]"] \
  C [register_output "u_regfile.state\[2\]"]]
set hit [gate AND4x1 A $decode_high B $decode_middle C $decode_low D $execute]
set write [gate INVx1 A [register_output u_regfile.op_write]]
set short_write [gate AND2x2 A $write B [register_output u_regfile.op_strobe_full]]
set full_write [gate INVx1 A $short_write]
set select [gate AND2x2 A $hit B $full_write]
set no_error [gate NAND2x1 A $hit B $full_write]

set address_2 [gate INVx1 A [address 2]]
set address_3 [gate INVx1 A [address 3]]
set port_select [list \
  [gate AND2x2 A [address 3] B [address 2]] \
  [gate AND2x2 A [address 3] B $address_2] \
  [gate AND2x2 A $address_3 B [address 2]] \
  [gate AND2x2 A $address_3 B $address_2]]

proc splice_d {name new_net old_pin} {
  set d [[register $name] findITerm D]
  set old [$d getNet]
  $d disconnect
  $old_pin connect $old
  $d connect $new_net
}

for {set bit 0} {$bit < 32} {incr bit} {
  set counts [lmap port {0 1 2 3} {
    register_output "u_drop_count.g_port\[$port\].value\[$bit\]"
  }]
  # The flops give each count inverted, so the selected QN is inverted once more.
  set low [gate AO22x1 A1 [lindex $port_select 0] A2 [lindex $counts 0] B1 [lindex $port_select 1] B2 [lindex $counts 1]]
  set high [gate AO22x1 A1 [lindex $port_select 2] A2 [lindex $counts 2] B1 [lindex $port_select 3] B2 [lindex $counts 3]]
  set count [gate NOR2x1 A $low B $high]
  set data [odb::dbInst_create $block [$db findMaster AO21x1_ASAP7_75t_R] eco_read_data_$bit]
  lappend new_insts $data
  set data_net [odb::dbNet_create $block eco_read_data_net_$bit]
  [$data findITerm A1] connect $select
  [$data findITerm A2] connect $count
  [$data findITerm Y] connect $data_net
  splice_d "u_regfile.core_rdata\[$bit\]" $data_net [$data findITerm B]
}
set error_gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] eco_read_error]
lappend new_insts $error_gate
set error_net [odb::dbNet_create $block eco_read_error_net]
[$error_gate findITerm A] connect $no_error
[$error_gate findITerm Y] connect $error_net
splice_d u_regfile.core_error $error_net [$error_gate findITerm B]
puts "eco: [expr {$gate_count + 33}] cells patch the read path"
set handle [open $out/added_cells.txt w]
foreach inst $new_insts {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle

# Placement
# Each new cell starts at the mean of the pins that it shares a net with,
# repeated so that cells between new cells settle too, and is then legalized
# on free sites with every start cell locked.
proc net_pins_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [$net getITerms]
    if {[llength $others] > $::eco_placement_fanout} continue
    foreach other $others {
      set owner [$other getInst]
      if {$owner eq $inst || ![dict exists $placed [$owner getName]]} continue
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

set placed $start_insts
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set centre [net_pins_centre $inst $placed]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
# A gate spliced in ahead of a register's data input stands at the register,
# since the input that it adds to a released path is the late one.
foreach inst $new_insts {
  set name [$inst getName]
  if {![string match eco_read_data_* $name] && $name ne "eco_read_error"} continue
  set register [[[$inst findITerm Y] getNet] getITerms]
  foreach iterm $register {
    if {[$iterm isInputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}

set unplaced [llength [lmap inst $new_insts {
  if {[$inst isPlaced]} continue
  set inst
}]]
stop_on $unplaced "new cells with no placed neighbour"

source flow/$level/eco/legalize.tcl
legalize_new_cells

# Clock
# The new flops hang on leaf buffers of their own, each a copy of the nearest
# leaf buffer of core_clk and fed from the same net, so that they see the
# clock as that leaf's registers do. On the leaves themselves, a few flops
# and their wires came 10 to 27 ps late into the registers already there,
# among them the stage registers that take the slices' outputs.
set leaf_buffers {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_buffers [$iterm getInst]
    }
  }
}
set clocked {}
foreach {name pin} $eco_clock_pins {
  lappend clocked [find_inst $name]
}
set clocked [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $clocked]
set count [expr {([llength $clocked] + $eco_leaf_loads - 1) / $eco_leaf_loads}]
set total [llength $clocked]
for {set part 0} {$part < $count} {incr part} {
  set group [lrange $clocked [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set model ""
  set best_distance Inf
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set model $buffer
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$model getMaster] clkbuf_eco_leaf_${part}_core_clk]
  set leaf_net [odb::dbNet_create $block clknet_eco_leaf_${part}_core_clk]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$model findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf_net
  }
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  puts "eco: [llength $group] new flops on a leaf beside [$model getName]"
}
legalize_new_cells

# Scan
source flow/$level/eco/scan.tcl
splice_scan_chains $::env(START_CHAINS) $out/scan_chains.txt

# Routing of the new and changed nets
global_connect
set changed [destroy_changed_wires]
puts "eco: $changed nets new or changed"
set handle [open $out/changed_nets.txt w]
puts $handle [join $::changed_nets "\n"]
close $handle
global_route -end_incremental
detailed_route -output_drc $out/12_eco_logic.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 12_eco_logic
