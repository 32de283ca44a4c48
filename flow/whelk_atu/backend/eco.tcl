# ECO on the routed top: axi_clk trim and timing repair on extracted wires
# The first round runs in functional mode on the routed database. A second
# round on its result repairs hold in scan shift, whose constraints need a
# session of their own.

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
source flow/$level/backend/insertion.tcl
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set ::clock_tree_built 1
load_corners $out/$::env(ECO_FROM).odb

# Timing sees the extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/11_eco_$mode.input.spef
read_spef $out/11_eco_$mode.input.spef
report_corners "$mode, routed, extracted"
if {$mode eq "func"} {
  report_insertion "routed, extracted"
}

set block [ord::get_db_block]

# Net signatures
# A net whose pins are changed or moved loses its wires, so that the router
# draws it again. Every other net keeps its wiring.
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

if {$mode eq "func"} {
  # axi_clk trim
  # The tree stage balances axi_clk on estimated wires, which read the long
  # core tree about 8% slow and the short delay chain right, so the routed axi
  # registers come late. Delay buffers come off the chain at the port end until
  # the mean arrivals at SS meet within half a stage.
  proc register_mean {clock} {
    set values [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_master} continue
      get_property $pin arrival_max_rise
    }]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }

  set port_net [[$block findBTerm axi_clk] getNet]
  proc first_delay {} {
    global port_net
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[string match axi_clock_delay* [$inst getName]]} {
        return $inst
      }
    }
    return ""
  }

  set chain {}
  for {set inst [first_delay]} {$inst ne ""} {} {
    lappend chain $inst
    set next ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match axi_clock_delay* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    set inst $next
  }
  set start [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
  set end [get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise]
  set step [expr {($end - $start) / [llength $chain]}]
  set gap [expr {[register_mean core_clk] - [register_mean axi_clk]}]
  set removed 0
  if {$gap < 0} {
    set removed [expr {min(round(-$gap / $step), [llength $chain] - 1)}]
  }
  foreach inst [lrange $chain 0 [expr {$removed - 1}]] {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts [format "eco: axi_clk %.0f ps late on a chain of %d stages of %.1f ps, %d removed" \
    [expr {-$gap}] [llength $chain] $step $removed]
}

# Repair
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_design {*}$::repair_margins
  # The test-enable nets are repaired apart on the extracted wires, with
  # their case analysis lifted: under it the timer read 106 ps of slew at
  # slice 0's test_mode pin, where sign-off read 347 ps against 311.
  repair_test_nets
  repair_timing -setup -setup_margin $setup_margin
  repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
  # Misses on the header-input nets, which only extracted wires show. The
  # small margin covers the difference to sign-off's extraction.
  repair_timing -hold -hold_margin $eco_header_hold_margin -setup_margin $setup_margin
} else {
  repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $setup_margin
}
legalize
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
puts "eco: $changed nets changed in $mode mode"
global_route -end_incremental

# Route and fill again
detailed_route -output_drc $out/11_eco.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $out/11_eco.antenna.rpt]
puts "eco: $antenna_violations antenna violations"

save_stage 11_eco
