# Flat timing of the top with every slice read from its own netlist

source scripts/timing_setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)

# Design
# One corner a session, as sign-off times it.
read_corner $::env(KIT_DIR) $corner
set blocks [read_routed $::env(TOP) [list $::env(TOP_NETLIST) $::env(BLOCK_NETLIST)] $::env(TOP_SPEF) \
  $::env(BLOCK_MASTER) $::env(BLOCK_SPEF)]
read_constraints $::env(SDC_FILE) $mode

# Path groups
# Pins of the slices are hierarchical here, and the paths run through them
# into the slices' own registers.
set header_in [get_ports {ing*_valid ing*_hdr[*] ing*_sideband[*] egr*_ready}]
set header_out [get_ports {ing*_ready egr*_valid egr*_hdr[*] egr*_payload[*]}]
if {$mode eq "func"} {
  group_path -name header_in -from $header_in
  group_path -name header_out -to $header_out
  group_path -name crossbar -through [get_pins */dir_req_*]
  group_path -name response -through [get_pins */dir_rsp_*]
  group_path -name configuration -through [get_pins */cfg_*]
}

# Worst slack of the paths that the options select, or none
proc worst {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  format %.1f [get_property [lindex $ends 0] slack]
}

set report [open $::env(REPORT) w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}

# Slack by group
line "Flat timing, mode $mode, corner $corner"
line [format "%-16s %10s %10s %10s" group setup hold "setup TNS"]
set failures {}
foreach group [lsort [sta::path_group_names]] {
  line [format "%-16s %10s %10s" $group [worst max -path_group [list $group]] [worst min -path_group [list $group]]]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
line [format "%-16s %10.1f %10.1f %10.1f" all $setup $hold [total_negative_slack -max]]
if {$setup < 0} {
  lappend failures [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold %.1f ps" $hold]
}

# Header ports of each slice
# Slack at each port group, with the real clock on both sides: the port
# budget counts from the mean arrival at the registers, and the slice's own
# registers capture or launch through its tree.
if {$mode eq "func"} {
  line ""
  line [format "%-14s %10s %10s" "port group" setup hold]
  foreach port {0 1 2 3} {
    foreach {name patterns direction} [list \
        "ing$port in" [list ing${port}_valid ing${port}_hdr\[*\] ing${port}_sideband\[*\]] from \
        "ing$port out" [list ing${port}_ready] to \
        "egr$port in" [list egr${port}_ready] from \
        "egr$port out" [list egr${port}_valid egr${port}_hdr\[*\] egr${port}_payload\[*\]] to] {
      set ports [get_ports $patterns]
      line [format "%-14s %10s %10s" $name [worst max -$direction $ports] [worst min -$direction $ports]]
    }
  }
}

# Clock arrival at the registers of each level
# The late arrival for the slow corner and the early one for the fast.
set property [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
line ""
foreach clock [all_clocks] {
  set levels [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set level top
    foreach instance $blocks {
      if {[string match "[get_full_name $instance]/*" $name]} {
        set level [get_full_name $instance]
      }
    }
    dict lappend levels $level [get_property $pin $property]
  }
  dict for {level values} $levels {
    line [format "%s %s: %d registers, %.0f to %.0f, mean %.0f ps" [get_full_name $clock] $level \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Boundary of each slice
# Earliest data at the slice's inputs, and the earliest time at which its
# outputs may change, both against the mean clock arrival at the slice's own
# registers (midway between early and late, as the port budgets count). Hold
# buffers on the way count as wire, since they are the top's to keep. Each
# group is held to the minimum delay that the slice's constraints give it, in
# both modes: the slice was closed against those minimums in both. A group
# with no timed path in a mode (an output whose capturing registers shift)
# is reported as untimed.
set minimums [dict create]
set handle [open $::env(BLOCK_SDC)]
foreach {- name value} [regexp -all -inline -line {^set (\w+_min_(?:in|out)_ps) (-?[0-9.]+)} [read $handle]] {
  dict set minimums $name $value
}
close $handle
proc minimum {name} {
  global minimums
  if {[string is double -strict $name]} {
    return $name
  }
  if {![dict exists $minimums $name]} {
    error "no $name in $::env(BLOCK_SDC)"
  }
  dict get $minimums $name
}
set groups {
  directory_in {dir_rsp_*} directory_min_in_ps
  configuration_in {cfg_valid cfg_op* cfg_addr* cfg_wdata* cfg_pause} configuration_min_in_ps
  reset_in {core_rst_n} reset_min_in_ps
  scan_in {scan_in*} scan_min_in_ps
  header_south_in {ing_valid ing_hdr* ing_sideband*} header_min_in_ps
  header_north_in {egr_ready} header_min_in_ps
  directory_out {dir_req_*} directory_min_out_ps
  configuration_out {cfg_done cfg_rdata* cfg_idle cfg_err_* cfg_corrected} configuration_min_out_ps
  scan_out {scan_out*} scan_min_out_ps
  header_south_out {ing_ready} 0
  header_north_out {egr_valid egr_hdr* egr_payload*} 0
}
set boundary_clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
line ""
line [format "%-18s %-10s %12s %12s %10s %10s" "boundary group" slice "earliest" "min delay" minimum margin]
set boundary_low ""
foreach instance $blocks {
  set slice [get_full_name $instance]
  set values [lmap pin [all_registers -clock $boundary_clock -edge_triggered -clock_pins] {
    if {![string match "$slice/*" [get_full_name $pin]]} continue
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
  if {[llength $values] == 0} {
    error "no register of $slice on $boundary_clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach {group patterns budget_name} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat $slice/ $pattern }]]
    if {[llength $pins] == 0} {
      error "no pin of $slice in $group"
    }
    set budget [minimum $budget_name]
    set earliest Inf
    set delay Inf
    foreach pin $pins {
      set arrival [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
      if {[string match *_in $group]} {
        set earliest [expr {min($earliest, $arrival - $mean)}]
      } else {
        # The latest that the outside needs the old value, as an output delay
        set slack [get_property $pin slack_min]
        set delay [expr {min($delay, $mean + 8.0 - $arrival + $slack)}]
      }
    }
    set measured [expr {[string match *_in $group] ? $earliest : $delay}]
    if {$measured == Inf || $measured == -Inf} {
      set margin untimed
    } else {
      set margin [format %+.1f [expr {$measured - $budget}]]
      if {$margin < 0} {
        lappend failures "$slice $group [format %.1f $measured] ps under its minimum of $budget ps"
      }
      if {$boundary_low eq "" || $margin < [lindex $boundary_low 0]} {
        set boundary_low [list $margin $slice $group]
      }
    }
    line [format "%-18s %-10s %12s %12s %10s %10s" $group $slice \
      [expr {$earliest == Inf ? "" : [format %.1f $earliest]}] [expr {$delay == Inf ? "" : [format %.1f $delay]}] \
      $budget $margin]
  }
}
if {$boundary_low eq ""} {
  lappend failures "no boundary group timed"
} else {
  puts "flat-timing: boundary smallest margin [lindex $boundary_low 0] ps at [lindex $boundary_low 1] [lindex $boundary_low 2]"
}

# Crossings between the clock ports
# Worst slack each way between the registers on core_clk and those on
# axi_clk, with the pin skew window of the constraints applied. The window
# plus the slack is the skew that each side meets: a late axi_clk costs hold
# into axi_clk and setup into core_clk, an early one the reverse.
foreach side {late early} {
  if {![info exists ::axi_clk_$side]} {
    error "the constraints set no axi_clk_$side"
  }
  set window($side) [set ::axi_clk_$side]
}
set port_clocks [expr {$mode eq "func" ? {core core_clk axi axi_clk} : {core scan_clk axi scan_axi_clk}}]
set register_pins [dict create]
dict for {side clock} $port_clocks {
  foreach kind {clock_pins data_pins} {
    dict set register_pins ${side}_$kind [all_registers -clock $clock -edge_triggered -$kind]
  }
}
line ""
line [format "%-22s %10s %10s" crossing setup hold]
set crossing [dict create]
foreach {from to} {core axi axi core} {
  foreach side {max min} {
    set paths [find_timing_paths -from [dict get $register_pins ${from}_clock_pins] \
      -to [dict get $register_pins ${to}_data_pins] -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no path from the $from registers to the $to registers"
    }
    dict set crossing $from$to$side [get_property [lindex $paths 0] slack]
  }
  line [format "%-22s %10.1f %10.1f" "${from}_clk to ${to}_clk" [dict get $crossing ${from}${to}max] \
    [dict get $crossing ${from}${to}min]]
}
set late [expr {$window(late) + min([dict get $crossing coreaximin], [dict get $crossing axicoremax])}]
set early [expr {$window(early) + min([dict get $crossing coreaximax], [dict get $crossing axicoremin])}]
line [format "axi_clk skew met: up to %.1f ps late and %.1f ps early (window %s and %s ps)" \
  $late $early $window(late) $window(early)]

# Worst paths
line ""
close $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(REPORT)

if {[llength $failures] == 0} {
  puts "flat-timing: PASS $mode $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
} else {
  puts "flat-timing: FAIL $mode $corner [join $failures {, }]"
}
