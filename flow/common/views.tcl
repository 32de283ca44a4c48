# Abstract and timing model of a level, for one corner

set kit $::env(KIT_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(VIEW_DIR)

# A session holds one corner only. With several loaded, every model gets the
# slow corner's clock-to-output, which hides hold misses at the top.
read_lef $kit/lef/tech.lef
read_lef $kit/lef/cells_R.lef
read_lef $kit/lef/cells_L.lef
read_lef $kit/lef/fakeram_256x64.lef
set handle [open $kit/lib_$corner.list]
foreach lib [split [string trim [read $handle]] "\n"] {
  read_liberty $lib
}
close $handle
read_db $::env(VIEW_DB)

# A routed level is timed through its tree with extracted wires, a placed one
# with ideal clocks and estimated wires.
set spef $::env(VIEW_SPEF)
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $kit/set_rc.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Mean late clock arrival at the registers, which the top's tree aims at
# The spare flops, whose clock pins are tied, have no arrival and no part in it.
set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  if {[llength [get_property $pin clocks]] == 0} continue
  get_property $pin arrival_max_rise
}]
set handle [open $out/${level}_$corner.insertion w]
puts $handle [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $handle

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
