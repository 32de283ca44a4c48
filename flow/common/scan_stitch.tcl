# Scan stitch by location
# The flops of each clock are cut into chains of equal length by x, so each
# chain covers one upright strip. Within a strip the chain runs down the west
# half and back up the east half, so that it starts and ends near the north
# edge where the scan ports are. SDFH has only QN, so each chain inverts at
# every stage.

source flow/common/setup.tcl
load_design $out/5_global_place.odb

set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc has_port {net} {
  expr {[llength [$net getBTerms]] > 0}
}

# Takes a port off its present net (a tie cell in the netlist) and drops the
# tie cell if nothing else reads it.
proc free_output_port {block name} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$old getBTerms]] > 0} {
    return
  }
  set readers [lmap iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {$readers ne ""} {
    return
  }
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $old
}

set chain_file [open $out/scan_chains.txt w]
set chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
foreach {clock count} $scan_clock_chains {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[centre $inst] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total > $count * $scan_chain_limit} {
    error "$total flops on $clock do not fit $count chains of $scan_chain_limit"
  }

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $strip $half end]]
    set order [lmap entry [concat $down $up] { lindex $entry 2 }]
    foreach inst $order {
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
    }

    # The last flop's QN must not already drive a port.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![has_port [[[lindex $order $index] findITerm QN] getNet]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set in_port "$scan_in_port\[$chain\]"
    set out_port "$scan_out_port\[$chain\]"
    set net [port_net $block $in_port]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    free_output_port $block $out_port
    [$block findBTerm $out_port] connect $net

    puts $chain_file "chain $chain clock $clock in $in_port out $out_port length [llength $order]"
    foreach inst $order {
      puts $chain_file "  [$inst getName]"
    }
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
close $chain_file

set open_inputs [llength [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  set inst
}]]
stop_on $open_inputs "scan flops left outside every chain"

save_stage 6_scan_stitch
