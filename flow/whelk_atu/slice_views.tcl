# Abstract and timing view of the placed slice, for one corner
# A session holds one corner only. With several loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.

set kit $::env(KIT_DIR)
set corner $::env(CORNER)
set out $::env(VIEW_DIR)

read_lef $kit/lef/tech.lef
read_lef $kit/lef/cells_R.lef
read_lef $kit/lef/cells_L.lef
read_lef $kit/lef/fakeram_256x64.lef
set list_handle [open $kit/lib_$corner.list]
foreach lib [split [string trim [read $list_handle]] "\n"] {
  read_liberty $lib
}
close $list_handle
read_db $::env(SLICE_DB)

# The constraints come without set_driving_cell. The model would otherwise
# count the port's driving cell into every arc, about 25 ps, and the top
# would read hold from the slice that much better than flat timing does.
read_sdc $::env(VIEW_SDC)
source $kit/set_rc.tcl
estimate_parasitics -placement

write_timing_model -library_name atu_slice_$corner -cell_name atu_slice $out/atu_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/atu_slice.lef
}
