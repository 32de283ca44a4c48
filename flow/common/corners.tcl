# Loading with the slow and fast corners, for the stages from the clock tree on

# Same order as load_design, but every Liberty file goes to its corner, so
# that setup is repaired at SS and hold at FF in one session.
proc load_corners {source} {
  global kit sdc
  define_corners SS FF
  read_lef $kit/lef/tech.lef
  read_lef $kit/lef/cells_R.lef
  read_lef $kit/lef/cells_L.lef
  read_lef $kit/lef/fakeram_256x64.lef
  if {[info exists ::block_lefs]} {
    foreach lef $::block_lefs {
      read_lef $lef
    }
  }
  foreach corner {SS FF} {
    set handle [open $kit/lib_$corner.list]
    foreach lib [split [string trim [read $handle]] "\n"] {
      read_liberty -corner $corner $lib
    }
    close $handle
    # Block views are named by corner (NAME_SS.lib), one file for each.
    if {[info exists ::block_libs]} {
      foreach lib $::block_libs {
        read_liberty -corner $corner [string map [list _SS. _$corner.] $lib]
      }
    }
  }
  read_db $source
  read_sdc $sdc
  source $kit/set_rc.tcl
  # Estimates that foretell extraction, where the layout tool can make them
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/estimates.tcl]} {
    source $::env(LAYOUT_HOOKS)/estimates.tcl
  }
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Worst slack and TNS at both corners
proc report_corners {title} {
  puts "== $title"
  foreach corner {SS FF} {
    puts "$corner setup: wns [format %.1f [worst_slack -corner $corner -max]] tns [format %.1f [total_negative_slack -corner $corner -max]]"
    puts "$corner hold: worst [format %.1f [worst_slack -corner $corner -min]] tns [format %.1f [total_negative_slack -corner $corner -min]]"
  }
}

# Slew and load on the test enables
# test_mode and scan_en are constant in both modes, so repairs neither see
# slew on their nets nor mind loading them. Sign-off judges those nets too.
# Later repairs see the nets as constant again, so they are kept as they are.
proc test_nets {} {
  set nets {}
  set front [get_nets -of_objects [get_ports {test_mode scan_en}]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {![string match BUF* [get_property $cell ref_name]]} continue
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set front $next
  }
  return $nets
}

# Run after the tree on estimated wires, and again after global route on the
# routes: the tree's estimate read a clock gate enable net of 29 loads at 320
# ps, where sign-off read 357 on the routed wires.
proc repair_test_nets {} {
  global sdc
  unset_dont_touch [test_nets]
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design {*}$::repair_margins
  read_sdc $sdc

  set nets [test_nets]
  # Buffers with many loads in these trees are sized up, since placement
  # estimates read their slew lower than the routed wires do.
  set sized 0
  foreach net $nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $loads] <= 8 || [llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx[0-9a-z]+(_ASAP7_75t_[RL])$} $master -> flavor]} continue
    if {$master eq "BUFx12f$flavor"} continue
    replace_cell $cell BUFx12f$flavor
    incr sized
  }
  set_dont_touch $nets
  puts "test nets: [llength $nets] kept from later repairs, $sized drivers sized up"
}

# Hold repair
# The nets from the ports named in hold_free_ports, through their port
# buffers, take no hold buffers. Their hold is kept on the far side of the
# boundary, as the plan budgets it.
proc repair_hold {args} {
  set nets {}
  if {[info exists ::hold_free_ports]} {
    foreach port [get_ports $::hold_free_ports] {
      set net [get_nets -of_objects $port]
      lappend nets $net
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
      }
    }
    set_dont_touch $nets
  }
  repair_timing -hold {*}$args
  if {[llength $nets] > 0} {
    unset_dont_touch $nets
  }
}
