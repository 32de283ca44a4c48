# The axi_clk delay chain of a routed top: its cells, its delay, the slew on
# its nets, and the clock power of the chain and of the whole top at one
# corner, read flat with every slice's netlist and parasitics.
#
# Env: KIT_DIR CORNER TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEF SDC_FILE

source scripts/timing_setup.tcl

set corner $::env(CORNER)
read_corner $::env(KIT_DIR) $corner
read_routed whelk_atu [list $::env(TOP_NETLIST) $::env(BLOCK_NETLIST)] $::env(TOP_SPEF) atu_slice $::env(BLOCK_SPEF)
read_constraints $::env(SDC_FILE) func

set chain [get_cells -quiet axi_clock_delay*]
if {[llength $chain] == 0} {
  error "clock-chain: no axi_clock_delay cell"
}
set masters [dict create]
foreach cell $chain {
  dict incr masters [get_property $cell ref_name]
}
# The chain's output is the one stage whose output drives no other stage.
set last ""
set worst_slew 0.0
foreach cell $chain {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set feeds_stage 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[string match axi_clock_delay* [get_full_name [get_cells -of_objects $load]]]} {
      set feeds_stage 1
    }
    set worst_slew [expr {max($worst_slew, [get_property $load slew_max])}]
  }
  if {!$feeds_stage} {
    set last $output
  }
}
set first [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]
if {[llength $first] != 1 || ![string match axi_clock_delay* [get_full_name $first]]} {
  error "clock-chain: the axi_clk port does not drive the chain alone"
}
set port_arrival [get_property $first arrival_max_rise]
set end_arrival [get_property $last arrival_max_rise]
puts "clock-chain: $corner [llength $chain] cells ([join [lmap {m n} $masters {string cat "$n x $m"}] {, }]),\
 [get_full_name $first] to [get_full_name $last] [format %.1f [expr {$end_arrival - $port_arrival}]] ps, worst slew on its loads\
 [format %.1f $worst_slew] ps"
# Power with the timer's default activity, the clocks toggling every cycle
sta::redirect_string_begin
report_power -instances $chain -digits 6
set chain_report [sta::redirect_string_end]
set chain_power 0.0
set counted 0
foreach line [split $chain_report "\n"] {
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+axi_clock_delay} $line -> total]} {
    set chain_power [expr {$chain_power + $total}]
    incr counted
  }
}
if {$counted != [llength $chain]} {
  error "clock-chain: power read for $counted of [llength $chain] chain cells"
}
with_output_to_variable design_report { report_power -digits 6 }
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $design_report -> clock_power]} {
  error "clock-chain: no Clock group in report_power"
}
puts [format "clock-chain: %s power of the chain %.1f uW, of every clock network of the flat block %.3f mW" \
  $corner [expr {$chain_power * 1e6}] [expr {$clock_power * 1e3}]]
