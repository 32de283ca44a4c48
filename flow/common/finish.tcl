# Final database, netlist, parasitics and timing of a routed level

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$level/backend/settings.tcl
set ::clock_tree_built 1
load_corners $out/$::env(FINAL_FROM).odb

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_corners "routed, extracted"

# Reports
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1
report_checks -path_delay min -corner SS -group_path_count 3 -digits 1
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
