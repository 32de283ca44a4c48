# Scan chains
# The new flops go into the top's core_clk chains in as many groups as there
# are chains, one group a chain, each spliced in ahead of the chain flop
# nearest to it.
# Each takes scan enable from its nearest start flop.
proc read_chains {path} {
  set chains {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$} $line -> number clock in_port out_port length]} {
      lappend chains [dict create number $number clock $clock in $in_port out $out_port flops {}]
    } elseif {[string trim $line] ne ""} {
      set last [lindex $chains end]
      dict lappend last flops [string trim $line]
      lset chains end $last
    }
  }
  close $handle
  foreach chain $chains {
    if {[llength [dict get $chain flops]] == 0} {
      error "scan: chain [dict get $chain number] of $path lists no flops"
    }
  }
  return $chains
}

proc write_chains {chains path} {
  set handle [open $path w]
  foreach chain $chains {
    set flops [dict get $chain flops]
    puts $handle "chain [dict get $chain number] clock [dict get $chain clock] in [dict get $chain in] out [dict get $chain out] length [llength $flops]"
    foreach flop $flops {
      puts $handle "  $flop"
    }
  }
  close $handle
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc nearest {inst candidates} {
  set best ""
  set best_distance Inf
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

proc splice_scan_chains {start_path out_path} {
  global block new_insts eco_chain_limit eco_chain_clock
  set chains [read_chains $start_path]
  set flops [lmap inst $new_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }]

  # Scan enable
  set start_flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $::start_insts [$inst getName]]} continue
    set inst
  }]
  foreach flop $flops {
    [$flop findITerm SE] connect [[[nearest $flop $start_flops] findITerm SE] getNet]
  }

  # Groups by x, one a chain of the clock
  set targets {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[dict get [lindex $chains $index] clock] eq $eco_chain_clock} {
      lappend targets $index
    }
  }
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set count [llength $targets]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $flops [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # The anchor is the nearest flop of a chain with room for the group.
    set best_chain ""
    set anchor ""
    set best_distance Inf
    foreach index $targets {
      set chain [lindex $chains $index]
      if {[llength [dict get $chain flops]] + [llength $group] > $eco_chain_limit} continue
      foreach name [dict get $chain flops] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "scan: chain flop $name is not in the database"
        }
        set d [distance [lindex $group 0] $inst]
        foreach member $group {
          set d [expr {min($d, [distance $member $inst])}]
        }
        if {$d < $best_distance} {
          set best_chain $index
          set anchor $inst
          set best_distance $d
        }
      }
    }
    if {$anchor eq ""} {
      error "scan: no chain has room for [llength $group] more flops"
    }
    set targets [lsearch -all -inline -not -exact $targets $best_chain]

    # Order from the anchor backwards, each next flop the nearest left.
    set order {}
    set left $group
    set current $anchor
    while {[llength $left] > 0} {
      set next [nearest $current $left]
      set order [linsert $order 0 $next]
      set left [lsearch -all -inline -not -exact $left $next]
      set current $next
    }

    # Splice ahead of the anchor
    set anchor_input [$anchor findITerm SI]
    set net [$anchor_input getNet]
    $anchor_input disconnect
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $anchor_input connect $net

    set chain [lindex $chains $best_chain]
    set names [dict get $chain flops]
    set position [lsearch -exact $names [$anchor getName]]
    dict set chain flops [linsert $names $position {*}[lmap flop $order { $flop getName }]]
    lset chains $best_chain $chain
    puts "scan: [llength $order] flops into chain [dict get $chain number] ahead of [$anchor getName], now [llength [dict get $chain flops]] long"
  }
  write_chains $chains $out_path
}
