# First global placement, for the scan stitch

source flow/common/setup.tcl
load_design $out/4_1_spares.odb

global_placement -density $place_density

save_stage 5_global_place
