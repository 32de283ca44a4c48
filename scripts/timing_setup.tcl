# Loading a routed level for static timing

# Cells of one corner from the kit's list, then any further Liberty files
proc read_corner {kit corner args} {
  set handle [open $kit/lib_$corner.list]
  foreach lib [split [string trim [read $handle]] "\n"] {
    read_liberty $lib
  }
  close $handle
  foreach lib $args {
    read_liberty $lib
  }
}

# Links the netlists and reads the level's parasitics. Given a block master
# and its parasitics, every instance of that block gets them under its own
# path, and the instances are returned.
proc read_routed {top netlists spef {block_master ""} {block_spef ""}} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top

  set blocks {}
  if {$block_master ne ""} {
    set blocks [get_cells -filter "ref_name == $block_master" *]
    if {[llength $blocks] == 0} {
      error "no instance of $block_master"
    }
  }
  read_spef $spef
  foreach instance $blocks {
    read_spef -path [get_full_name $instance] $block_spef
  }
  return $blocks
}

# Constraints of one mode, with the clock trees built
proc read_constraints {sdc mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc
}
