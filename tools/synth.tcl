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
# and clock gates are barred, but for the gate that the slice's clock gating
# takes; the instantiated ICG of clock_gate stays.
#
# Both levels map to RVT alone, which leaks about a seventh of LVT, and the
# layout's repairs take LVT where a path needs it. On the slice this left
# 10,660 LVT cells in place of 16,652 after threshold recovery, and the routed
# setup slack at SS went from -5.0 to +2.2 ps. The top mapped so missed by 3.5
# ps on its global routes with M2 adjusted by 0.5, and met with 0.45.
set_dont_use {*_ASAP7_75t_SL *_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L}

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

# Clock gates from register enables, in the slice
# The register sets that the workload leaves idle get ICGx1 gates, whose test
# enable the layout's scan stage connects to test_mode: the configuration
# read data and probe registers and the error capture, with the match stage's
# hit flags. Each gated bit saves its enable multiplexer, and so a cell. With
# every set of 16 bits or more gated the slice drew 22.64 mW in place of
# 23.57, and the block fell to 93,947 placed cells against about 97,000.
if {$top eq "atu_slice"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 {u_config.cfg_rdata* u_rewrite.err_address*
    u_rewrite.err_class* u_config.new_size* u_config.probe_base* u_config.probe_limit* u_match.select_hit*
    u_match.select_too_far*}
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
