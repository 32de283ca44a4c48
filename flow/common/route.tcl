# Detailed route, fill and the checks of the routed layout

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
set ::clock_tree_built 1
load_corners $out/9_global_route.odb

detailed_route -output_drc $out/10_route.drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_violations [check_antennas -report_file $out/10_route.antenna.rpt]
puts "route: $antenna_violations antenna violations"

save_stage 10_route
