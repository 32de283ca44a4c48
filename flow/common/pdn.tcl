# Power grid stage

source flow/common/setup.tcl
load_design $out/2_floorplan.odb

source flow/$level/pdn.tcl

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
