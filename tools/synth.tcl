# Synthesis of one level at the slow corner
# Called as: gatesyn tools/synth.tcl TOP OUT_DIR SDC LIB_LIST THREADS RTL_FILES...

lassign $argv top out_dir sdc lib_list threads
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

set_thread_count $threads

# Libraries
set lib_handle [open $lib_list]
set libs [split [string trim [read $lib_handle]] "\n"]
close $lib_handle
foreach lib $libs {
  read_liberty $lib
}
# Flops map to DFFHQN, whose scan twin SDFH the flow swaps in later. Scan flops
# and clock gates are barred so that synthesis infers none; the instantiated
# ICG of clock_gate stays.
# Mapping is RVT alone, which leaks about a seventh of LVT; the layout's
# repairs take LVT where a path needs it. On the slice this left 10,660 LVT
# cells in place of 16,652 after threshold recovery, and the routed setup
# slack at SS went from -5.0 to +2.2 ps.
set_dont_use {*_ASAP7_75t_SL *_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# Blocks hardened on their own stay boxes here, named in SYNTH_BLACKBOXES.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Results
write_netlist -flat $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results
report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
