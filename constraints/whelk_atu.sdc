# whelk_atu constraints, func and shift modes (times in ps, loads in fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "whelk_atu.sdc: unknown mode $mode"
}

# Clocks
# The switch divides core_clk by two and delivers both clocks with nearly
# aligned rising edges, so axi_clk is a generated clock at its own port and
# every crossing between the two is timed as a synchronous path of one core
# period.
if {$mode eq "func"} {
  create_clock -name core_clk -period 1111 [get_ports core_clk]
  create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
} else {
  # The tester drives both clock ports with the scan clock. Each port gets a
  # clock of its own, with the same waveform, so that the pin skew window
  # below can lie between them as it does in func.
  create_clock -name scan_clk -period 10000 [get_ports core_clk]
  create_clock -name scan_axi_clk -period 10000 [get_ports axi_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Pin skew between core_clk and axi_clk
# The clock unit may deliver axi_clk's rising edge up to 100 ps after or 50 ps
# before core_clk's at the pins, which covers a divider flop's clock-to-output
# at every corner without padding on core_clk. The window widens the
# uncertainty between the two clocks of the mode: an early axi_clk costs setup
# into axi_clk and hold into core_clk, a late one the reverse.
set axi_clk_late 100
set axi_clk_early 50
set core_side [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
set axi_side [expr {$mode eq "func" ? "axi_clk" : "scan_axi_clk"}]
set_clock_uncertainty -from $core_side -to $axi_side -setup [expr {30 + $axi_clk_early}]
set_clock_uncertainty -from $core_side -to $axi_side -hold [expr {8 + $axi_clk_late}]
set_clock_uncertainty -from $axi_side -to $core_side -setup [expr {30 + $axi_clk_late}]
set_clock_uncertainty -from $axi_side -to $core_side -hold [expr {8 + $axi_clk_early}]

# Test controls
# Functional mode holds scan off, the clock gates' test enables low and the
# reset synchronizers in use. Shift mode turns all three the other way.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds both resets released through shift. Left free, their
  # ports took hold padding for shift that broke the functional 300 ps bound.
  set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The directory banks have only a typical view, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Port groups
set header_in [get_ports {ing*_valid ing*_hdr[*] ing*_sideband[*] egr*_ready}]
set header_out [get_ports {ing*_ready egr*_valid egr*_hdr[*] egr*_payload[*]}]
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq err_log_valid err_uncorrectable}]
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set reset_ports [get_ports {core_rst_n axi_rst_n}]

# core_clk: header ports
if {$mode eq "func"} {
  set core_outside [at_mean_arrival core_clk]
  set_input_delay {*}$core_outside -max 720 $header_in
  set_input_delay {*}$core_outside -min 0 $header_in
  set_output_delay {*}$core_outside -max 720 $header_out
  set_output_delay {*}$core_outside -min 0 $header_out
}

# core_clk: scan ports
# They carry no data while scan_en is low, but the chain heads and the slice
# scan pins still check setup and hold. A budget of 300 ps leaves the rest of
# the period for the wire from the west edge to the farthest slice.
if {$mode eq "func"} {
  set_input_delay {*}$core_outside -max 300 $scan_in_ports
  set_input_delay {*}$core_outside -min 0 $scan_in_ports
  set_output_delay {*}$core_outside -max 300 $scan_out_ports
  set_output_delay {*}$core_outside -min 0 $scan_out_ports
}

# axi_clk: register port, interrupt and error outputs
if {$mode eq "func"} {
  set axi_outside [at_mean_arrival axi_clk]
  set_input_delay {*}$axi_outside -max 1000 $register_in
  set_input_delay {*}$axi_outside -min 0 $register_in
  set_output_delay {*}$axi_outside -max 1000 $register_out
  set_output_delay {*}$axi_outside -min 0 $register_out
}

# Asynchronous resets
# core_rst_n and axi_rst_n may change at any time. With test_mode low they
# matter only at the reset pins of their two-stage synchronizers, the only
# flops with an asynchronous reset. We bound the wire to those pins to 300 ps
# so the synchronizers stay next to the west edge, and drop its hold check,
# which the second stage makes irrelevant.
if {$mode eq "func"} {
  set synchronizer_pins [all_registers -async_pins]
  set_max_delay 300 -ignore_clock_latency -from $reset_ports -to $synchronizer_pins
  set_false_path -hold -from $reset_ports -to $synchronizer_pins
}

# Scan clocks: every port
# The register port and the axi_clk chain's scan ports count from the axi_clk
# port's own clock, as the register port does in func, so the pin skew window
# falls on the crossings inside the block and not on these ports.
if {$mode eq "shift"} {
  set axi_shift_in [concat $register_in [get_ports {scan_in[35]}]]
  set axi_shift_out [concat $register_out [get_ports {scan_out[35]}]]
  set axi_names [lmap port [concat $axi_shift_in $axi_shift_out] { get_name $port }]
  set core_shift_in [lmap port [all_inputs -no_clocks] {
    if {[get_name $port] in $axi_names} continue
    set port
  }]
  set core_shift_out [lmap port [all_outputs] {
    if {[get_name $port] in $axi_names} continue
    set port
  }]

  set shift_outside [at_mean_arrival scan_clk]
  set_input_delay {*}$shift_outside -max 4000 $core_shift_in
  set_input_delay {*}$shift_outside -min 0 $core_shift_in
  set_output_delay {*}$shift_outside -max 4000 $core_shift_out
  set_output_delay {*}$shift_outside -min 0 $core_shift_out

  set axi_outside [at_mean_arrival scan_axi_clk]
  set_input_delay {*}$axi_outside -max 4000 $axi_shift_in
  set_input_delay {*}$axi_outside -min 0 $axi_shift_in
  set_output_delay {*}$axi_outside -max 4000 $axi_shift_out
  set_output_delay {*}$axi_outside -min 0 $axi_shift_out
}
