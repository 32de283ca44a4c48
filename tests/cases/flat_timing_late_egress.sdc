# Top constraints with an egress budget of 1,000 ps on port 0, which leaves
# the slice and the north strip too little; flat timing must fail on it.
source constraints/whelk_atu.sdc
if {$mode eq "func"} {
  set_output_delay {*}$core_outside -max 1000 [get_ports {egr0_valid egr0_hdr[*] egr0_payload[*]}]
}
