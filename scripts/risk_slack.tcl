# Worst slack of each known timing risk of a routed level

source scripts/timing_setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set view $::env(VIEW)

# Setup is read at the slow corner and hold at the fast one, a session each.
switch $corner {
  SS {set side max}
  FF {set side min}
  default {error "risk_slack: corner $corner is neither SS nor FF"}
}

# Design
# The top is read with each slice as its timing model, or flat with the
# slice's own netlist and parasitics under every instance.
switch $view {
  own {
    read_corner $::env(KIT_DIR) $corner
    read_routed $level [list $::env(NETLIST)] $::env(SPEF)
  }
  model {
    read_corner $::env(KIT_DIR) $corner $::env(BLOCK_LIB)
    read_routed $level [list $::env(NETLIST)] $::env(SPEF)
  }
  flat {
    read_corner $::env(KIT_DIR) $corner
    read_routed $level [list $::env(NETLIST) $::env(BLOCK_NETLIST)] $::env(SPEF) \
      $::env(BLOCK_MASTER) $::env(BLOCK_SPEF)
  }
  default {error "risk_slack: unknown view $view"}
}
read_constraints $::env(SDC_FILE) func

# Objects by name
# A pattern that finds nothing stops the run, so a renamed register can never
# leave its risk out of the table.
proc named {kind args} {
  set objects {}
  foreach pattern $args {
    set found [get_$kind -quiet $pattern]
    if {[llength $found] == 0} {
      error "risk_slack: no $kind named $pattern"
    }
    lappend objects {*}$found
  }
  return $objects
}

proc named_ports {direction args} {
  set objects {}
  foreach pattern $args {
    set found [get_ports -quiet -filter "direction == $direction" $pattern]
    if {[llength $found] == 0} {
      error "risk_slack: no $direction port named $pattern"
    }
    lappend objects {*}$found
  }
  return $objects
}

# Inputs of the registers, clock gates and macros named, less clock and scan
proc data_pins {args} {
  set pins {}
  foreach cell [named cells {*}$args] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] ni {CLK clk SE SI}} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "risk_slack: no data pins on [join $args]"
  }
  return $pins
}

# Each risk is one or more sets of path options, and its figure is the worst
# path over all of them.
set risks {}
proc risk {name args} {
  lappend ::risks $name $args
}

# Risks of the slice
if {$level eq "atu_slice"} {
  risk "window compare" \
    [list -to [data_pins u_match.select_hit* u_match.select_too_far* u_match.select_sum*]]
  risk "priority select" \
    [list -to [data_pins u_select.dir_req_* u_select.selected_*]]
  # The remainder is the piece count with the held header, and the loop closes
  # on the count, the input valid and the enables of the input and skid gates.
  risk "split loop" \
    [list -from [named cells u_splitter.piece_index* u_splitter.in_valid* u_splitter.in_hdr*] \
      -to [data_pins u_splitter.piece_index* u_splitter.in_valid* u_splitter.skid_valid* \
        u_splitter.u_input_gate.* u_splitter.u_skid_gate.*]]
  risk "directory response" \
    [list -from [named_ports input dir_rsp_*] -to [data_pins u_context.response_*]]
  risk "leaf ECC" \
    [list -from [named pins u_leaf.g_bank*.u_leaf.u_macro/clk] \
      -to [data_pins u_leaf.stage9_syndrome* u_leaf.stage9_parity*]]
  risk "configuration write" \
    [list -from [named_ports input cfg_*] -to [data_pins u_config.*]]
  risk "whole level" {}
}

# Risks of the top
if {$level eq "whelk_atu"} {
  # The grant also steers each request queue, so the paths into the queues
  # and arbiters count as a crossbar risk of their own.
  risk "crossbar request" \
    [list -through [named pins u_slice*/dir_req_*] -to [data_pins u_dir_bank*.u_sram.u_macro]]
  risk "crossbar queue" \
    [list -through [named pins u_slice*/dir_req_*] -to [data_pins u_dir_crossbar.*]]
  risk "directory response" \
    [list -from [named cells u_dir_bank*.read_data*] -through [named pins u_slice*/dir_rsp_*]]
  # Bank clock to the SRAM's read data and on to the bank's read register,
  # which placement may leave up to about 230 um from its bank, and the bank
  # logic and crossbar into the SRAM's address and control pins.
  risk "directory bank read" \
    [list -from [named pins u_dir_bank*.u_sram.u_macro/clk] -to [data_pins u_dir_bank*.read_data*]]
  risk "directory bank access" \
    [list -from [named cells u_dir_bank*.lookup_* u_dir_bank*.table_* u_dir_crossbar.*] \
      -to [data_pins u_dir_bank*.u_sram.u_macro]]
  risk "configuration bus" \
    [list -through [named pins u_slice*/cfg_*]]
  risk "drop counters" \
    [list -to [data_pins u_drop_count.*]]
  # The nets of release 1.5's metal fix, where the database has them
  if {[llength [get_nets -quiet eco_drop*]] > 0} {
    risk "metal fix nets" \
      [list -through [get_nets eco_drop*]]
  }
  # Read data and drop addresses cross half the strip on unregistered chains.
  risk "return chains" \
    [list -from [named cells g_stage*.u_slice_stage.result* u_dir_bank*.read_data*] \
      -to [data_pins u_regfile.core_rdata*]] \
    [list -from [named cells g_stage*.u_slice_stage.drop_addr*] -to [data_pins u_error_log.log_addr*]]
  # The AXI ports and every path that starts or ends in the front end, which
  # holds all the axi_clk registers but the reset synchronizer.
  risk "register port" \
    [list -from [concat [named_ports input s_axil_*] [named cells u_axi_frontend.*]]] \
    [list -to [concat [named_ports output s_axil_* irq err_*] [data_pins u_axi_frontend.*]]]
  risk "whole level" {}
}
if {[llength $risks] == 0} {
  error "risk_slack: no risks for level $level"
}

# Worst path of each risk
# A path object lasts only until the next search, so its figures are taken at
# once. The SRAM has a typical view only, so a path that starts or ends at one
# is marked as an estimate.
proc on_sram {pin} {
  set cells [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_memory]}
}

set rows {}
foreach {name selections} $risks {
  set worst {}
  foreach options $selections {
    foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set mark [expr {[on_sram $start] || [on_sram $end] ? "*" : " "}]
        set row [list $name [format %.1f $slack] [get_full_name $start] [get_full_name $end] $mark]
      }
    }
  }
  if {$worst eq ""} {
    error "risk_slack: no timed path for $name"
  }
  lappend rows $row
}

# Table
set check [expr {$side eq "max" ? "setup" : "hold"}]
set heading [list risk "$check (ps)" startpoint endpoint " "]
set widths {0 0 0 0}
foreach row [linsert $rows 0 $heading] {
  set widths [lmap width $widths cell [lrange $row 0 3] {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width [lreplace $widths 1 1 [expr {[lindex $widths 1] + 1}]] {string repeat = $width}] "  "]
proc table_line {widths row} {
  lassign $widths name slack start
  lassign $row risk figure startpoint endpoint mark
  string trimright [format "%-*s  %*s%s  %-*s  %s" $name $risk $slack $figure $mark $start $startpoint $endpoint]
}

set report [open $::env(REPORT) w]
set title [dict get {
  own ""
  model " with the slices by their timing model"
  flat " flat, with every slice's netlist and parasitics"
} $view]
puts $report "$level$title, $check at $corner"
puts $report ""
puts $report $rule
puts $report [table_line $widths $heading]
puts $report $rule
foreach row $rows {
  puts $report [table_line $widths $row]
}
puts $report $rule
if {"*" in [lmap row $rows {lindex $row 4}]} {
  puts $report ""
  puts $report "* The path starts or ends at an SRAM, whose view is typical only, so the figure is an estimate."
}
close $report
