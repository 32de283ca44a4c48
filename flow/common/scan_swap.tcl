# Scan flop swap
# Every DFFHQNx<n> becomes SDFHx<n> of the same flavor, under the same name so
# that equivalence pairs the registers. The scan enable reaches every SE pin
# now, and SI stays open until the chains are stitched after placement.
# Reset synchronizer flops (DFFASRHQN) have no scan twin and stay as they are.

source flow/common/setup.tcl
load_design $out/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

set flops [lmap inst [$block getInsts] {
  if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_[RL]$} [[$inst getMaster] getName]]} continue
  set inst
}]

foreach inst $flops {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
}

# Clock gates that synthesis added from register enables
# Their test enable comes tied low. test_mode opens them for scan, as it
# opens the gates of the RTL, whose test enables are left as they are.
set test_net [[$block findBTerm test_mode] getNet]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || $net eq $test_net} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || ![string match TIELO* [$driver getName]]} continue
  $test_pin disconnect
  $test_pin connect $test_net
  incr opened
  # A tie cell left without loads goes, with its net.
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
puts "scan: $opened inferred clock gates opened by test_mode"

global_connect

set left [llength [lmap inst [$block getInsts] {
  if {![regexp {^DFFHQN} [[$inst getMaster] getName]]} continue
  set inst
}]]
stop_on $left "plain DFFHQN flops left after the swap"
puts "scan: [llength $flops] flops swapped to SDFH"

save_stage 4_scan_swap
