# Shared start of every layout stage

set level $::env(LEVEL)
set kit $::env(KIT_DIR)
set out $::env(OUT_DIR)
set sdc $::env(SDC_FILE)
source flow/$level/settings.tcl

# Margin of every repair of slew and load
# Sign-off's own extraction read the slew at the far end of long nets up to
# 12% above the layout tool's (a clock gate enable net of 29 loads in the
# slice: 357 ps against 320), so the repair keeps 15% of each slew limit in
# hand.
set repair_margins {-slew_margin 15}

# Settings of the layout tool's own, when the make include names them
set repair_design_tool_options {}
proc clock_tree_limits {max_skew} {
  return {}
}
proc keep_clock_tree {max_skew} {
}
foreach hook {repair clock_tree} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$hook.tcl]} {
    source $::env(LAYOUT_HOOKS)/$hook.tcl
  }
}

# Legalization
# The placer keeps every cell that is not a member out of a placement band,
# and buffers added after the bands were made join none. A buffer that the
# repair puts on a band's own nets joins the band it stands in, so that it is
# not pushed to the band's edge.
proc legalize {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          break
        }
      }
    }
  }
  detailed_placement
}

# Reads the technology, the cells and the slow-corner Liberty, then a netlist
# or the database of an earlier stage.
proc load_design {source} {
  global kit level sdc
  read_lef $kit/lef/tech.lef
  read_lef $kit/lef/cells_R.lef
  read_lef $kit/lef/cells_L.lef
  read_lef $kit/lef/fakeram_256x64.lef
  set list_handle [open $kit/lib_SS.list]
  foreach lib [split [string trim [read $list_handle]] "\n"] {
    read_liberty $lib
  }
  close $list_handle
  # Hardened blocks of this level, from its settings
  if {[info exists ::block_lefs]} {
    foreach lef $::block_lefs {
      read_lef $lef
    }
    foreach lib $::block_libs {
      read_liberty $lib
    }
  }
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_verilog $source
    link_design $level
  }
  read_sdc $sdc
  source $kit/set_rc.tcl
  set_dont_use $::dont_use_cells
  if {[[ord::get_db_block] getRows] ne ""} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
}

# Fails the stage on anything that the database holds wrongly, so that CI
# stops at the stage that broke it.
proc stop_on {count what} {
  if {$count > 0} {
    error "$count $what"
  }
}
