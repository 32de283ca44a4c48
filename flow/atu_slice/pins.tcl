# Pins by edge
# Headers enter on the south edge, in front of the capture flops. Everything
# else comes from the top's own logic in its north strip (directory, register
# file, reset synchronizer, scan ports) or goes to the egress pins north of
# it, so it leaves on the north edge. Each edge holds one group in a fixed
# order, so that every copy of the slice presents the same pin order.

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

set south_pins [ports_named {ing_valid ing_sideband* ing_hdr* ing_ready}]
set north_pins [ports_named {
  cfg_valid cfg_op* cfg_addr* cfg_wdata* cfg_pause
  cfg_done cfg_rdata* cfg_idle cfg_err_valid cfg_err_class* cfg_err_addr* cfg_corrected
  core_rst_n test_mode scan_en scan_in* scan_out* core_clk
  dir_req_valid dir_req_index* dir_rsp_valid dir_rsp_hit dir_rsp_block* dir_rsp_error
  egr_ready egr_valid egr_payload* egr_hdr*
}]

set all_pins [llength [[ord::get_db_block] getBTerms]]
if {[llength $south_pins] + [llength $north_pins] != $all_pins} {
  error "pin groups hold [expr {[llength $south_pins] + [llength $north_pins]}] of $all_pins ports"
}

set_io_pin_constraint -pin_names $south_pins -region bottom:* -group -order
set_io_pin_constraint -pin_names $north_pins -region top:* -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 4 -min_distance_in_tracks -corner_avoidance 2
