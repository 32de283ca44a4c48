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
proc repair_test_nets {} {
  global sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  read_sdc $sdc
}
