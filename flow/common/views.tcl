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

# Leakage of the level at this corner, in the hand-off's models
# The model carries none of its own. Every cell counts, the banks and, at the
# top, the slices by their own hand-off models; leakage depends on the state
# of each cell's inputs, taken here at the tool's default activity. The
# models that the top is built and signed off with carry none, since
# sign-off adds each slice's power from its own run.
if {[info exists ::env(VIEW_LEAKAGE)]} {
  report_power -digits 6 -format json > $out/${level}_$corner.power.json
  set handle [open $out/${level}_$corner.power.json]
  set report [read $handle]
  close $handle
  # The report is read here and is no file of the hand-off, whose manifest
  # admits only its own.
  file delete $out/${level}_$corner.power.json
  set start [string first {"Total"} $report]
  if {$start < 0 || ![regexp -start $start {"leakage":\s*([-0-9.eE+]+)} $report -> leakage_w]} {
    error "views: no total leakage in the power report of $level at $corner"
  }
  set leakage_pw [format %.1f [expr {$leakage_w * 1e12}]]
  set handle [open $out/${level}_$corner.lib]
  set model [read $handle]
  close $handle
  set cell_start [format {(\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{)} $level]
  if {![regsub $cell_start $model "\\1\n    cell_leakage_power : $leakage_pw;" model]} {
    error "views: no cell $level in $out/${level}_$corner.lib"
  }
  set handle [open $out/${level}_$corner.lib w]
  puts -nonewline $handle $model
  close $handle
  puts "views: $level leaks [format %.3f [expr {$leakage_w * 1e6}]] uW at $corner"
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
