# Threshold recovery on the routed database: LVT cells that the paths through
# them do not need become RVT
# The functional session chooses the swaps against setup at SS and hold at
# FF. A second session in scan shift starts again from the routed database,
# makes the same swaps and takes back those that cost hold in shift.

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
# A level's own settings for this stage alone, if it has any
if {[file exists flow/$level/vt/settings.tcl]} {
  source flow/$level/vt/settings.tcl
}
set ::clock_tree_built 1
set from $::env(VT_FROM)
set stage $::env(VT_STAGE)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
load_corners $out/$from.odb

# An RVT twin has the LVT cell's outline and pins, so the wiring stays as it
# is and the extraction holds for both.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$stage.input.spef
}
read_spef $out/$stage.input.spef
report_corners "$mode, routed, extracted, before threshold recovery"

set block [ord::get_db_block]

# Candidates
# Buffers and inverters that drive clocks stay as the tree was balanced with
# them. A clock gate is a candidate by the slack of its enable, since an RVT
# gate sets it up 30 to 40 ps later at SS; its later clock is then judged at
# the registers behind it. The spares stay as the spare stage placed them,
# and a cell whose twin is barred stays too.
proc twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} rvt]} {
    return ""
  }
  if {[get_lib_cells -quiet */$rvt] eq ""} {
    return ""
  }
  return $rvt
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Logic behind the header inputs
# Flat timing reads the header inputs up to 20 ps later than a level's own
# timing does, since it counts their budgets from the mean of every register.
# Cells between those ports and the first registers or clock gates stay as
# they are, and the promotions below keep that much more in hand there.
proc sequential {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}
set header_cone [dict create]
if {[info exists vt_header_ports]} {
  set front {}
  foreach port [get_ports $vt_header_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend front [$bterm getNet]
    }
  }
  for {set depth 0} {$depth < 24 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $header_cone $name]} continue
        dict set header_cone $name 1
        if {[sequential $inst] || [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  puts "vt: [dict size $header_cone] cells behind the header inputs stay as they are"
}

set candidates {}
set left_clock 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} continue
  if {![string match ICG* $master] && [drives_clock $inst]} {
    incr left_clock
    continue
  }
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [dict exists $header_cone [$inst getName]]} continue
  set rvt [twin $master]
  if {$rvt eq ""} continue
  lappend candidates [list [$inst getName] $master $rvt]
}
puts "vt: [llength $candidates] LVT cells are candidates, $left_clock clock buffers and inverters stay"

# Worst setup slack at SS over every pin of a cell, or of a clock gate's
# enable
proc cell_slack {name} {
  set worst 1e9
  set pins [get_pins -quiet $name/*]
  if {[string match ICG* [get_property [get_cells $name] ref_name]]} {
    set pins [get_pins -quiet $name/ENA]
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints under the floor, with their slack
proc ends_under {floor {delay max} {corner SS}} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $floor] {
    dict set ends [get_full_name [get_property $end endpoint]] [list [get_property $end slack] $end]
  }
  return $ends
}

# Endpoints that fell under their floor: setup at SS, hold at FF
proc failing_ends {} {
  set failing {}
  set checks [list min FF $::hold_floor $::hold_before]
  if {$::mode eq "func"} {
    lappend checks max SS $::floor $::before
  }
  foreach {delay corner floor before} $checks {
    dict for {pin entry} [ends_under $floor $delay $corner] {
      lassign $entry slack end
      if {[dict exists $before $pin] && $slack >= [lindex [dict get $before $pin] 0] - 0.1} continue
      lappend failing $end
    }
  }
  return $failing
}

# Cells on a path and beside it
# A swap also changes the load on the nets that a cell reads, and a swapped
# register or clock gate moves the clock of the registers behind it. So the
# cells on every net of the path count as the path's, with the clock path of
# its registers. A port's budget counts from the reference register that the
# constraints chose, whose clock path counts for every port path.
proc clock_path_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 16 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach pin [$net getITerms] {
      lappend cells [[$pin getInst] getName]
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return $cells
}

proc path_cells {end} {
  set block [ord::get_db_block]
  set on {}
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend on [get_full_name [get_cells -of_objects $pin]]
    lappend nets {*}[get_nets -quiet -of_objects $pin]
  }
  set beside {}
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {[get_property $pin is_port]} {
      set inst $::reference_register
    } else {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    }
    if {$inst ne "NULL" && $inst ne ""} {
      lappend beside {*}[clock_path_cells $inst]
    }
  }
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend beside [get_full_name [get_cells -of_objects $pin]]
    }
  }
  list [lsort -unique $on] [lsort -unique $beside]
}

# Cells to take back for a failing endpoint: the swaps of this tier on its
# path, else those beside it, else any earlier swap on or beside it
proc take_back {end batch} {
  lassign [path_cells $end] on beside
  foreach group [list $on $beside] {
    set found [lmap name $group {expr {[dict exists $batch $name] && [dict exists $::swapped $name] ? $name : [continue]}}]
    if {[llength $found]} {
      return $found
    }
  }
  lmap name [concat $on $beside] {expr {[dict exists $::swapped $name] ? $name : [continue]}}
}

# The reference register of the port budgets, as the constraints name it
write_sdc $out/$stage.sdc
set handle [open $out/$stage.sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text -> reference_pin]} {
  error "vt: no reference pin in the port delays"
}
set reference_register [$block findInst [file dirname [string map {\\ {}} $reference_pin]]]
if {$reference_register eq "NULL"} {
  error "vt: reference register of $reference_pin not found"
}
puts "vt: port budgets count from $reference_pin"

# Floors
# Setup at SS and hold at FF keep the repairs' own margins, or an endpoint's
# slack before the stage where that was less.
set floor $setup_margin
set hold_floor $hold_margin
# Scan shift is held to sign-off's bar: a cell swap there only adds delay to
# data paths, and a clock gate that goes to LVT is held to zero in the
# functional session too.
if {$mode eq "shift"} {
  set hold_floor 0
}
set before [ends_under $floor]
set hold_before [ends_under $hold_floor min FF]
set worst_hold_before [worst_slack -corner FF -min]
puts "vt: setup floor $floor ps at SS, [dict size $before] endpoints under it before;\
  hold floor $hold_floor ps at FF, [dict size $hold_before] under it before"

# Taking back swaps until no endpoint is under its floor
proc take_back_failing {batch} {
  set reverted 0
  for {set round 0} {$round < 8} {incr round} {
    set failing [failing_ends]
    if {[llength $failing] == 0} break
    set found 0
    foreach end $failing {
      foreach name [take_back $end $batch] {
        if {![dict exists $::swapped $name]} continue
        replace_cell [get_cells $name] [dict get $::swapped $name]
        dict unset ::swapped $name
        dict set ::kept $name 1
        incr reverted
        incr found
      }
    }
    if {$found == 0} {
      foreach end $failing {
        puts "vt: [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]\
          [format %.1f [get_property $end slack]] ps"
      }
      error "vt: [llength $failing] endpoints under their floor with no swapped cell on or beside their paths"
    }
  }
  return $reverted
}

set swapped [dict create]
set kept [dict create]
set promoted [dict create]
set swap_list $out/$stage.swaps
if {$mode eq "func"} {
  # Clock gates that miss at their enable, and the logic behind the header
  # inputs that has less in hand than the floor and the 20 ps above
  # The tree builder makes some gate copies RVT, and an RVT gate sets up its
  # enable 30 to 40 ps later than its LVT twin: on the slice's egress slot
  # gates, whose enables come from egr_ready late in the cycle, that left up
  # to 8 ps missing on routed wires. A gate whose enable is under the floor
  # takes the LVT twin where that gains. Its earlier clock takes time from
  # the paths into its registers, so these swaps are held to zero slack: no
  # endpoint may go under zero, or further under it than it was. The floors
  # of the recovery then count from the result.
  lassign [list $floor $hold_floor] setup_floor kept_hold_floor
  set floor 0
  set hold_floor 0
  set before [ends_under 0]
  set hold_before [ends_under 0 min FF]
  set batch [dict create]
  set header_extra [expr {[info exists vt_header_extra] ? $vt_header_extra : 0}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master] || [string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    if {[string match ICG* $master]} {
      set wanted $setup_floor
    } elseif {[dict exists $header_cone $name] && ![sequential $inst]} {
      set wanted [expr {$setup_floor + $header_extra}]
    } else {
      continue
    }
    set slack [cell_slack $name]
    if {$slack >= $wanted} continue
    set lvt [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
    if {[get_lib_cells -quiet */$lvt] eq ""} continue
    replace_cell [get_cells $name] $lvt
    if {[cell_slack $name] <= $slack} {
      replace_cell [get_cells $name] $master
      continue
    }
    dict set swapped $name $master
    dict set batch $name 1
  }
  set reverted [take_back_failing $batch]
  puts "vt: [dict size $batch] clock gates and header cells to LVT under their floors, $reverted taken back"
  # The swaps that stand are no longer the recovery's to take back.
  dict for {name -} $batch {
    if {[dict exists $swapped $name]} {
      dict set promoted $name [dict get $swapped $name]
      dict unset swapped $name
    }
    dict set kept $name 1
  }
  set floor $setup_floor
  set hold_floor $kept_hold_floor
  set before [ends_under $floor]
  set hold_before [ends_under $hold_floor min FF]

  # Swaps in tiers of slack over the floor
  # Each tier swaps every candidate with that much slack in hand. Then, for
  # every endpoint that fell under its floor, the tier's swaps on its worst
  # path go back, or failing those the ones beside it, until none is left.
  foreach tier $vt_recovery_tiers {
    set batch [dict create]
    foreach candidate $candidates {
      lassign $candidate name lvt rvt
      if {[dict exists $swapped $name] || [dict exists $kept $name]} continue
      if {[cell_slack $name] >= $floor + $tier} {
        replace_cell [get_cells $name] $rvt
        dict set swapped $name $lvt
        dict set batch $name 1
      }
    }
    set reverted [take_back_failing $batch]
    puts "vt: tier $tier ps: [dict size $batch] swapped, $reverted taken back, [dict size $swapped] swapped in all"
  }
} else {
  # The functional session's swaps, then take-backs for hold in shift
  set handle [open $swap_list]
  set batch [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name before_master after_master kind
    replace_cell [get_cells $name] $after_master
    if {$kind eq "gate"} {
      dict set promoted $name $before_master
    } else {
      dict set swapped $name $before_master
      dict set batch $name 1
    }
  }
  close $handle
  set reverted [take_back_failing $batch]
  puts "vt: [dict size $batch] swaps of the functional session, $reverted taken back for hold in shift"
}

# Every endpoint must end at or over its floor.
set under 0
foreach end [failing_ends] {
  puts "vt: [format %.1f [get_property $end slack]] ps at [get_full_name [get_property $end endpoint]], under its floor"
  incr under
}
stop_on $under "endpoints under their floor after threshold recovery"

puts [format "vt: %s: %d cells to RVT, %d cells to LVT; worst hold at FF %.1f ps before, %.1f after" \
  $mode [dict size $swapped] [dict size $promoted] $worst_hold_before [worst_slack -corner FF -min]]
report_corners "$mode, after threshold recovery"

# The swaps, one a line: instance, master before, master after, and gate
# for a clock gate made LVT
set handle [open $swap_list w]
dict for {name before_master} $swapped {
  puts $handle [list $name $before_master [get_property [get_cells $name] ref_name] cell]
}
dict for {name before_master} $promoted {
  puts $handle [list $name $before_master [get_property [get_cells $name] ref_name] gate]
}
close $handle

# Reports
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $stage
