# Timing repair of the functional ECO on extracted wires
# A first round in functional mode on the routed ECO database, a second on
# its result for hold in scan shift, each in a session of its own. New
# buffers and new cells take free sites.

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
source flow/$level/backend/insertion.tcl
source flow/$level/eco/settings.tcl
source flow/$level/eco/signatures.tcl
source flow/$level/eco/legalize.tcl
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
load_corners $out/$::env(ECO_FROM).odb

set block [ord::get_db_block]
set start_insts [dict create]
set handle [open $out/start_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set start_insts $name 1
}
close $handle

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/13_eco_$mode.input.spef
read_spef $out/13_eco_$mode.input.spef
report_corners "$mode, ECO routed, extracted"
if {$mode eq "func"} {
  report_insertion "ECO routed, extracted"
}

record_signatures
remove_fillers
global_route -start_incremental

# Slice clock trims, judged with the new logic's clock loads in place
if {$mode eq "func"} {
  source flow/$level/eco/slice_trim.tcl
}

# Scope of the repair
# Only the new cells and the nets that the logic stage made or changed may
# be touched, so that every path of the release keeps the timing that its
# sign-off judged, the slice boundary included.
set free_nets [dict create]
set handle [open $out/changed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set free_nets $name 1
}
close $handle
set held_cells [lmap inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} continue
  sta::db_to_sta_inst $inst
}]
set held_nets [lmap net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} continue
  sta::db_to_sta_net $net
}]
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "eco: repair scope [dict size $free_nets] nets, [llength $held_cells] cells and [llength $held_nets] nets held"

# Released cells that feed the old input of a spliced gate, to a depth
proc released_cone_cells {depth} {
  set cells {}
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco_read_data_* $name] || $name eq "eco_read_error"} {
      lappend front [[$inst findITerm B] getNet]
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![dict exists $::start_insts [$inst getName]] || [[$inst getMaster] isSequential]} continue
        lappend cells [sta::db_to_sta_inst $inst]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  lsort -unique $cells
}

set repair_options {-skip_cell_moves -skip_last_gasp -skip_gate_cloning -skip_buffer_removal}
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -remap -setup_margin $eco_setup_margin {*}$repair_options
  # The released cones ahead of the spliced gates lost the delay of one
  # gate. Their cells may change threshold voltage in place.
  set cone_cells [released_cone_cells $eco_cone_depth]
  unset_dont_touch $cone_cells
  repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint {*}$repair_options
  set_dont_touch $cone_cells
  puts "eco: [llength $cone_cells] released cells ahead of the spliced gates open to swaps"
  repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$repair_options
  repair_timing -hold -hold_margin $eco_header_hold_margin -setup_margin $eco_setup_margin {*}$repair_options
} else {
  repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $eco_setup_margin {*}$repair_options
}
unset_dont_touch $held_cells
unset_dont_touch $held_nets
report_corners "$mode, repaired"
legalize_new_cells
set changed [destroy_changed_wires]
puts "eco: $changed nets changed in $mode mode"
global_route -end_incremental

detailed_route -output_drc $out/13_eco.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $out/13_eco.antenna.rpt]
puts "eco: $antenna_violations antenna violations"

save_stage 13_eco_$mode
