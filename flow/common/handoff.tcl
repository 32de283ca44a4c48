# Hand-off views of a signed-off level, one session a corner or a mode

set mode $::env(MODE)

# Under the top, each slice is timed by its own model of the session's corner.
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# Abstract and timing model of one corner
if {$mode eq ""} {
  source flow/common/views.tcl
  exit
}

# Netlists and constraints of one mode
set kit $::env(KIT_DIR)
set level $::env(LEVEL)
set out $::env(VIEW_DIR)

read_lef $kit/lef/tech.lef
read_lef $kit/lef/cells_R.lef
read_lef $kit/lef/cells_L.lef
read_lef $kit/lef/fakeram_256x64.lef
set handle [open $kit/lib_$::env(CORNER).list]
foreach lib [split [string trim [read $handle]] "\n"] {
  read_liberty $lib
}
close $handle
read_db $::env(VIEW_DB)

# The constraints put each port budget at the mean clock arrival of the
# routed tree, so they are read with the tree marked built and the extracted
# wires in place. write_sdc then names the register that stands for that
# arrival, and the file needs no helper to be read.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $kit/set_rc.tcl
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $out/$level.$mode.sdc

if {$mode eq "func"} {
  write_verilog $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.pg.v
}
