# Slice clock trims judged again on extracted wires

# The tree stage trims each slice pin in whole delay buffers on estimated
# wires. Once routed, a slice can come out a few ps off, enough to take one of
# its boundary groups past the slice's minimums, while a whole buffer more or
# less moves the miss to the other side of the boundary. Here we measure every
# group of every slice as flat timing does, and move a slice that falls short
# by resizing or swapping the threshold voltage of its own trim buffers.

# Everything here stays in its own namespace, so that the ECO script that
# sources it keeps its own variables. The nets of the changed cells are left
# in slice_trim_nets for the caller to route again.
namespace eval slice_trim {
  # Boundary groups
  # The same groups as the flat timing report, each with the minimum delay that
  # the slice's constraints give it. The header outputs have 0 there.
  variable slice_sdc constraints/atu_slice.sdc
  variable slice_sdc_text [exec cat $slice_sdc]
  proc slice_minimum {name} {
    variable slice_sdc
    variable slice_sdc_text
    if {$name eq "0"} {
      return 0.0
    }
    if {![regexp "\nset ${name} (-?\[0-9.\]+)" $slice_sdc_text -> value]} {
      error "no $name in $slice_sdc"
    }
    return $value
  }

  variable boundary_groups {
    directory_in       {dir_rsp_*}                                               directory_min_in_ps
    configuration_in   {cfg_valid cfg_op* cfg_addr* cfg_wdata* cfg_pause}        configuration_min_in_ps
    reset_in           {core_rst_n}                                              reset_min_in_ps
    scan_in            {scan_in*}                                                scan_min_in_ps
    header_south_in    {ing_valid ing_hdr* ing_sideband*}                        header_min_in_ps
    header_north_in    {egr_ready}                                               header_min_in_ps
    directory_out      {dir_req_*}                                               directory_min_out_ps
    configuration_out  {cfg_done cfg_rdata* cfg_idle cfg_err_* cfg_corrected}    configuration_min_out_ps
    scan_out           {scan_out*}                                               scan_min_out_ps
    header_south_out   {ing_ready}                                               0
    header_north_out   {egr_valid egr_hdr* egr_payload*}                         0
  }

  # Clock of a slice
  # Early and late arrival at the slice pin at one corner, from the checks at
  # its reset input, then the mean over its registers midway between the two,
  # as the slice's port budgets count it. The slice's views give the late mean
  # inside, and the early one is taken in the same ratio as at the pin.
  proc slice_clock {slice corner} {
    set check [get_pins [get_full_name $slice]/core_rst_n]
    set hold [lindex [find_timing_paths -path_delay min -corner $corner -to $check] 0]
    set setup [lindex [find_timing_paths -path_delay max -corner $corner -to $check] 0]
    # Path ends give clock times in seconds.
    set late [expr {[$hold target_clk_arrival] * 1e12}]
    set early [expr {([$setup target_clk_arrival] - [$setup target_clk_time]) * 1e12}]
    set inside [slice_insertion $corner]
    list $early $late [expr {($early + $late) / 2.0 + $inside * (1.0 + $early / $late) / 2.0}]
  }

  # Figure of each group at one corner: the earliest data at an input, or the
  # latest time that the top still needs the old value of an output, both
  # against the slice's mean. The 8 ps of hold uncertainty are added back, as
  # flat timing does.
  # Note that the header groups count from the port budgets' reference, which
  # is the register nearest the mean of the top's own registers here and the
  # one nearest the mean of every register in flat timing. On the release 1.2
  # top they read the header inputs 7 to 10 ps lower here, and the header
  # outputs between 7 ps lower and 18 ps higher.
  proc boundary_figures {slice corner mean} {
    variable boundary_groups
    set figures [dict create]
    foreach {group patterns minimum} $boundary_groups {
      set pins [get_pins [lmap pattern $patterns { string cat [get_full_name $slice] / $pattern }]]
      set count [expr {2 * [llength $pins] + 10}]
      set figure Inf
      if {[string match *_in $group]} {
        foreach end [find_timing_paths -path_delay min -corner $corner -to $pins \
            -group_path_count $count -endpoint_path_count 2] {
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          set figure [expr {min($figure, $arrival - $mean)}]
        }
      } else {
        foreach end [find_timing_paths -path_delay min -corner $corner -through $pins \
            -group_path_count $count -endpoint_path_count 1] {
          set slack [get_property $end slack]
          foreach point [get_property $end points] {
            if {[lsearch -exact $pins [get_property $point pin]] < 0} continue
            set required [expr {[get_property $point arrival] - $slack}]
            set figure [expr {min($figure, $mean + 8.0 - $required)}]
            break
          }
        }
      }
      if {$figure == Inf} {
        error "no timed path at [get_full_name $slice] in $group"
      }
      dict set figures $group $figure
    }
    return $figures
  }

  # Smallest margin to the minimums over both corners, with the slice's clock
  # moved by the given mean shift at SS and FF. Inputs lose what outputs gain.
  proc smallest_margin {figures shift} {
    variable boundary_groups
    set smallest Inf
    foreach corner {SS FF} {
      foreach {group patterns minimum} $boundary_groups {
        set move [expr {[string match *_in $group] ? -[dict get $shift $corner] : [dict get $shift $corner]}]
        set margin [expr {[dict get $figures $corner $group] + $move - [slice_minimum $minimum]}]
        set smallest [expr {min($smallest, $margin)}]
      }
    }
    return $smallest
  }

  proc slice_means {slice} {
    dict create SS [lindex [slice_clock $slice SS] 2] FF [lindex [slice_clock $slice FF] 2]
  }

  # Trim chain of a slice, from the tree to the pin
  proc trim_chain {slice} {
    set name [get_full_name $slice]
    set chain {}
    set pin [get_pins $name/core_clk]
    while 1 {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if {![string match ${name}_clock_delay* [get_full_name $cell]]} break
      set chain [linsert $chain 0 $cell]
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $chain
  }

  # Trim cells
  # Each stage may take the other threshold voltage or a smaller size of its
  # buffer. A smaller cell stays legal where it stands, and a swap of threshold
  # voltage keeps every pin shape, so its wires stay as routed.
  proc stage_choices {master} {
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_[RL]$} $master -> size]} {
      error "trim stage of $master, not a buffer of the tree"
    }
    set choices {}
    foreach cell {BUFx12f BUFx10 BUFx8 BUFx6f} {
      regexp {[0-9]+} $cell cell_size
      if {$cell_size > $size} continue
      foreach flavor {L R} {
        lappend choices ${cell}_ASAP7_75t_$flavor
      }
    }
    return $choices
  }

  # Every combination of choices over the chain, the present one first
  proc chain_choices {chain} {
    set combinations [list {}]
    foreach cell $chain {
      set next {}
      foreach combination $combinations {
        foreach master [stage_choices [get_property $cell ref_name]] {
          lappend next [concat $combination [list $master]]
        }
      }
      set combinations $next
    }
    set present [lmap cell $chain { get_property $cell ref_name }]
    concat [list $present] [lsearch -all -inline -exact -not $combinations $present]
  }

  proc apply_masters {chain masters} {
    foreach cell $chain master $masters {
      if {[get_property $cell ref_name] ne $master} {
        replace_cell $cell $master
      }
    }
  }

  # Mean late arrival at the top's own core_clk registers at SS
  proc top_mean {} {
    set values [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_master} continue
      get_property $pin arrival_max_rise
    }]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }

  # Slices short of their minimums
  # A slice is moved only when one of its groups comes within 2 ps of its
  # minimum, and then to the choice that leaves the most margin.
  variable slice_trim_guard 2.0
  proc trim_slices {} {
    variable slice_trim_guard
    set ::slice_trim_nets {}
    set top [top_mean]
    foreach slice [get_cells -filter "ref_name == $::slice_master" *] {
      set name [get_full_name $slice]
      set before [dict create]
      set figures [dict create]
      foreach corner {SS FF} {
        lassign [slice_clock $slice $corner] early late mean
        dict set before $corner [expr {$corner eq "SS" ? $late : $early}]
        dict set figures $corner [boundary_figures $slice $corner $mean]
      }
      set means [slice_means $slice]
      set zero [dict create SS 0.0 FF 0.0]
      set present [smallest_margin $figures $zero]
      foreach corner {SS FF} {
        set line "slice trim: $name $corner"
        dict for {group figure} [dict get $figures $corner] {
          append line [format " %s %.1f" $group $figure]
        }
        puts $line
      }

      set chain [trim_chain $slice]
      set masters [lmap cell $chain { get_property $cell ref_name }]
      set change "kept"
      if {$present < $slice_trim_guard && [llength $chain] > 0} {
        # The largest smallest margin wins, and within half a ps of it the choice
        # that changes fewest cells, then fewest sizes.
        set ranked {}
        foreach choice [chain_choices $chain] {
          apply_masters $chain $choice
          set moved [slice_means $slice]
          set shift [dict create SS [expr {[dict get $moved SS] - [dict get $means SS]}] \
            FF [expr {[dict get $moved FF] - [dict get $means FF]}]]
          set cells 0
          set sizes 0
          foreach old $masters new $choice {
            incr cells [expr {$old ne $new}]
            incr sizes [expr {[string range $old 0 end-2] ne [string range $new 0 end-2]}]
          }
          lappend ranked [list [smallest_margin $figures $shift] $cells $sizes $choice]
        }
        set best [lindex [lsort -real -decreasing -index 0 $ranked] 0 0]
        set near [lmap entry $ranked { expr {[lindex $entry 0] >= $best - 0.5 ? $entry : [continue]} }]
        set near [lsort -integer -index 1 [lsort -integer -index 2 $near]]
        lassign [lindex $near 0] best cells sizes best_masters
        apply_masters $chain $best_masters
        set changed {}
        foreach cell $chain old $masters new $best_masters {
          if {$old eq $new} continue
          lappend changed "[get_full_name $cell] $old to $new"
          foreach pin [get_pins -of_objects $cell] {
            lappend ::slice_trim_nets [get_full_name [get_nets -of_objects $pin]]
          }
        }
        if {[llength $changed] > 0} {
          set change [join $changed ", "]
        }
        set present_text [format "smallest margin %.1f ps, %.1f ps predicted" $present $best]
      } else {
        set present_text [format "smallest margin %.1f ps" $present]
      }

      set after [dict create]
      foreach corner {SS FF} {
        lassign [slice_clock $slice $corner] early late mean
        dict set after $corner [expr {$corner eq "SS" ? $late : $early}]
        if {$change eq "kept"} continue
        set line "slice trim: $name $corner after"
        dict for {group figure} [boundary_figures $slice $corner $mean] {
          append line [format " %s %.1f" $group $figure]
        }
        puts $line
      }
      set inside [slice_insertion SS]
      puts [format "slice trim: %s pin late at SS %.1f to %.1f ps (registers %+.1f to %+.1f ps from the top's),\
        early at FF %.1f to %.1f ps, %s, %d stages: %s" $name [dict get $before SS] [dict get $after SS] \
        [expr {[dict get $before SS] + $inside - $top}] [expr {[dict get $after SS] + $inside - $top}] \
        [dict get $before FF] [dict get $after FF] $present_text [llength $chain] $change]
    }
    set ::slice_trim_nets [lsort -unique $::slice_trim_nets]
    puts "slice trim: [llength $::slice_trim_nets] clock nets to route again"
  }

  trim_slices
}
