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
set barred {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}

# The slice maps to RVT alone, which leaks about a seventh of LVT, and its
# layout repairs take LVT where a path needs it. With threshold recovery this
# left 10,660 LVT cells in place of 16,652, and the routed setup slack at SS
# went from -5.0 to +2.2 ps. The top keeps both: mapped to RVT alone, its ECC
# trees from the banks to the slices missed by 3.5 ps on global routes where
# release 1.5 had +28.8, and the repair left 2 tracks of overflow.
#
# The slice also turns the enables of register sets of 16 bits or more into
# clock gates (ICGx1 RVT, whose test enable the layout's scan stage connects
# to test_mode). On the workload the slice's registers then drew 0.77 mW in
# place of 1.61, and the slice 22.64 mW in place of 23.57. From 4 bits on the
# tree builder made 539 gate copies whose clock pins ate most of that, and
# enables from the registered ports missed setup by 17 ps.
if {$top eq "atu_slice"} {
  lappend barred *_ASAP7_75t_L
  set barred [lsearch -all -inline -not -exact $barred ICG*]
  lappend barred ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_dont_use $barred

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
if {$top eq "atu_slice"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16
}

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
