# Clock insertion and skew of a level after its clock tree

set kit $::env(KIT_DIR)
set level $::env(LEVEL)

# Design
read_lef $kit/lef/tech.lef
read_lef $kit/lef/cells_R.lef
read_lef $kit/lef/cells_L.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $lef
}
set list_handle [open $kit/lib_SS.list]
foreach lib [split [string trim [read $list_handle]] "\n"] {
  read_liberty $lib
}
close $list_handle
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# A routed level is read with its extracted wires. The estimates of a placed
# one price the top's long trunks about 140 ps later than extraction does.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $kit/set_rc.tcl
  estimate_parasitics -placement
}

# Internal insertion of each block master, from that level's own run
set inner [dict create]
foreach entry [expr {[info exists ::env(BLOCK_RESULTS)] ? $::env(BLOCK_RESULTS) : ""}] {
  lassign [split $entry =] master path
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line clock count low mean high
    dict set inner $master $clock [list $count $low $mean $high]
  }
  close $handle
}

# Arrivals at every register clock pin
# A spare flop (flow/common/spares.tcl) has its clock pin tied to its
# cluster's tie-low net on purpose; any other register without a clock fails.
proc spare_flop_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {[regexp {^spare_[0-9]+_flop_[0-9]+/CLK$} [get_full_name $pin]] && $net ne "" &&
    [regexp {^spare_[0-9]+_zero$} [get_full_name $net]]}
}
set spare_flops 0
set unclocked [llength [lmap pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0} continue
  if {[spare_flop_pin $pin]} {
    incr spare_flops
    continue
  }
  set pin
}]]
puts "clock-tree: $spare_flops spare flops with a tied clock pin left out"
set failures {}
if {$unclocked > 0} {
  lappend failures "$unclocked registers without a clock"
}

set insertion_budget [expr {[info exists ::env(INSERTION_BUDGET)] ? $::env(INSERTION_BUDGET) : ""}]
set result [open $::env(RESULT_FILE) w]
foreach clock [get_clocks *] {
  set name [get_property $clock full_name]
  set count 0
  set low Inf
  set high -Inf
  set low_name ""
  set high_name ""
  set sum 0.0
  set missing 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $inner [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
      incr missing
      continue
    }
    if {$early < $low} {
      set low $early
      set low_name [get_full_name $pin]
    }
    if {$late > $high} {
      set high $late
      set high_name [get_full_name $pin]
    }
    set sum [expr {$sum + $late}]
    incr count
  }

  # Registers inside hardened blocks: the arrival at the block pin plus the
  # block's own insertion
  set blocks 0
  foreach master [dict keys $inner] {
    if {![dict exists $inner $master $name]} continue
    lassign [dict get $inner $master $name] inner_count inner_low inner_mean inner_high
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
      if {![get_property $pin is_clock]} continue
      if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set block_name [get_full_name [get_cells -of_objects $pin]]
      if {$early + $inner_low < $low} {
        set low [expr {$early + $inner_low}]
        set low_name "earliest register inside $block_name"
      }
      if {$late + $inner_high > $high} {
        set high [expr {$late + $inner_high}]
        set high_name "latest register inside $block_name"
      }
      set sum [expr {$sum + $inner_count * ($late + $inner_mean)}]
      incr count $inner_count
      incr blocks
    }
  }

  if {$missing > 0} {
    lappend failures "$missing registers of $name without an arrival"
  }
  if {$count == 0} {
    continue
  }
  set mean [expr {$sum / $count}]
  puts $result [format "%s %d %.1f %.1f %.1f" $name $count $low $mean $high]
  set text [format "%s: %d registers%s, insertion %.0f to %.0f ps (mean %.0f), spread %.0f ps" \
    $name $count [expr {$blocks > 0 ? " ($blocks blocks)" : ""}] $low $high $mean [expr {$high - $low}]]
  lappend summary $text
  puts [format "clock-tree: %s earliest %.1f ps at %s, latest %.1f ps at %s" $name $low $low_name $high $high_name]
  if {$insertion_budget ne "" && $mean > $insertion_budget} {
    lappend failures "$name mean insertion [format %.0f $mean] ps over the $insertion_budget ps budget"
  }
}
close $result

if {![info exists summary]} {
  lappend failures "no clocked register"
  set summary {}
}
if {[llength $failures] == 0} {
  puts "clock-tree: PASS $level [join $summary {; }]"
} else {
  puts "clock-tree: FAIL $level [join $failures {; }] ([join $summary {; }])"
}
