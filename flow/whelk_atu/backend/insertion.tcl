# Clock arrivals at the top's registers, the slices and the banks

# Mean insertion inside the slice at one corner: the mean late arrival at its
# registers, which the slice's views give beside each timing model
proc slice_insertion {corner} {
  set path [string map [list _SS.lib _$corner.insertion] [lindex $::block_libs 0]]
  set handle [open $path]
  set value [string trim [read $handle]]
  close $handle
  if {![string is double -strict $value]} {
    error "no insertion in $path"
  }
  return $value
}

# With both corners loaded, an arrival property gives the late arrival at SS
# and the early one at FF, the two that setup and hold are timed with.
proc arrival {pin corner} {
  get_property $pin [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]
}

proc report_insertion {title} {
  puts "== $title: clock arrivals, late at SS and early at FF (ps)"
  set slices [get_cells -filter "ref_name == $::slice_master" *]
  set banks [get_cells -filter "ref_name == $::macro_master" *]
  foreach corner {SS FF} {
    foreach clock {core_clk axi_clk} {
      set values [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_master} continue
        arrival $pin $corner
      }]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%s %s: %d registers, %.0f to %.0f, mean %.0f" $corner $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    }
    set inside [slice_insertion $corner]
    foreach slice $slices {
      set pin_arrival [arrival [get_pins -of_objects $slice -filter "name == core_clk"] $corner]
      puts [format "%s %s: pin %.0f, registers inside %.0f" $corner [get_full_name $slice] $pin_arrival \
        [expr {$pin_arrival + $inside}]]
    }
    foreach bank $banks {
      puts [format "%s %s: %.0f" $corner [get_full_name $bank] \
        [arrival [get_pins -of_objects $bank -filter "name == $::macro_clock_pin"] $corner]]
    }
  }
}
