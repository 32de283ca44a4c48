# atu_slice constraints, func and shift modes (times in ps, loads in fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "atu_slice.sdc: unknown mode $mode"
}

# Port budgets
# The top gives header ports 720 ps outside its pins. A slice pin sees that
# plus the top's own buffer and wire. On the south edge (ing_*) that is one
# buffer and a few um of wire, about 30 ps at SS, so we allow 40. On the north
# edge (egr_*) the path crosses the 60 um directory strip with a buffer, about
# 50 ps, so we allow 80.
# Directory, configuration, status and reset ports are registered in the slice
# and in the top. Of the 1111 ps cycle the slice keeps 250 ps (clock to output
# or input to setup, uncertainty included) and the top gets the other 861 ps
# for its crossbar, register file and wires of up to 450 um.
# In shift mode the top gives every port 4000 ps. Its wire to the farthest
# slice is buffered and takes at most 500 ps, so the slice sees 4500.
set south_header_ps 760
set north_header_ps 800
set registered_ps 861
set shift_ps 4500

# Minimum delays of the registered ports
# Derived in the plan from the earliest launch and the latest capture on the
# top's side, at FF and SS, less a 5 ps guard. The configuration outputs are
# captured late in the top's clock-gated stage, so their minimum is negative.
# Header inputs are padded here for an arrival 10 ps ahead of the mean, where
# their setup has room, so that the top's repair needs no hold buffers in its
# 40 ps share of the header budget.
set header_min_in_ps -10
set directory_min_in_ps 45
set configuration_min_in_ps 10
set reset_min_in_ps 35
set directory_min_out_ps 10
set configuration_min_out_ps -30
# Scan ports keep 0, because shift mode times them from 0 and binds.
set scan_min_in_ps 0
set scan_min_out_ps 0

set header_south_in [get_ports {ing_valid ing_hdr[*] ing_sideband[*]}]
set header_south_out [get_ports ing_ready]
set header_north_in [get_ports egr_ready]
set header_north_out [get_ports {egr_valid egr_hdr[*] egr_payload[*]}]
set directory_in [get_ports {dir_rsp_*}]
set configuration_in [get_ports {cfg_valid cfg_op[*] cfg_addr[*] cfg_wdata[*] cfg_pause}]
set reset_in [get_ports core_rst_n]
set directory_out [get_ports {dir_req_*}]
set configuration_out [get_ports {cfg_done cfg_rdata[*] cfg_idle cfg_err_* cfg_corrected}]
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

# Clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period 1111 [get_ports core_clk]
  set clock core_clk
} else {
  create_clock -name scan_clk -period 10000 [get_ports core_clk]
  set clock scan_clk
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional mode holds scan off and the clock gates and reset bypass in
# their normal state. Shift mode turns both on, as the tester does.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it gets 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# The top drives the clock pin from a buffer of its own tree.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Functional port delays
if {$mode eq "func"} {
  set_input_delay {*}$outside -max $south_header_ps $header_south_in
  set_output_delay {*}$outside -max $south_header_ps $header_south_out
  set_input_delay {*}$outside -max $north_header_ps $header_north_in
  set_output_delay {*}$outside -max $north_header_ps $header_north_out
  set_input_delay {*}$outside -max $registered_ps [concat $directory_in $configuration_in $reset_in]
  set_output_delay {*}$outside -max $registered_ps [concat $directory_out $configuration_out]
  # Scan pins are wired through the top like the registered ports.
  set_input_delay {*}$outside -max $registered_ps $scan_in_ports
  set_output_delay {*}$outside -max $registered_ps $scan_out_ports
}

# Shift port delays
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $shift_ps [all_inputs -no_clocks]
  set_output_delay {*}$outside -max $shift_ps [all_outputs]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}

# Minimum port delays
# The same in both modes, because scan_clk reaches both sides through the
# same trees as core_clk.
set_input_delay {*}$outside -min $header_min_in_ps [concat $header_south_in $header_north_in]
set_output_delay {*}$outside -min 0 [concat $header_south_out $header_north_out]
set_input_delay {*}$outside -min $directory_min_in_ps $directory_in
set_input_delay {*}$outside -min $configuration_min_in_ps $configuration_in
set_input_delay {*}$outside -min $reset_min_in_ps $reset_in
set_output_delay {*}$outside -min $directory_min_out_ps $directory_out
set_output_delay {*}$outside -min $configuration_min_out_ps $configuration_out
set_input_delay {*}$outside -min $scan_min_in_ps $scan_in_ports
set_output_delay {*}$outside -min $scan_min_out_ps $scan_out_ports
