# Spare cells
# Clusters of spare gates and flops for a later metal-only fix, placed after
# the macros and before global placement, fixed, so that placement, repair,
# the clock tree and routing work around them. Each cluster holds the
# functions that this level's netlist uses most, in RVT, with its own tie-high
# and tie-low cell. Inputs are tied and outputs open: the flops' clock, scan
# enable and scan input too, so they load no clock tree and join no scan
# chain. Every cell and net is named spare_*, for queries and for sign-off.
#
# The clusters stand on a regular pitch over the standard-cell area, and
# beside the logic that late changes are likeliest to touch. Where that logic
# lands is found by a trial global placement in this stage, which is then
# undone, since the placement that counts comes after the spares.
# Settings (flow/LEVEL/settings.tcl): spare_mix, spare_pitch, spare_reach,
# spare_targets, spare_gap, and where a level has them spare_target_clusters
# and spare_target_mix.

source flow/common/setup.tcl
load_design $out/4_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Function categories of the mix, by master name (drive and flavor stripped)
set categories {
  flop     {^SDFHx}
  inverter {^INVx}
  nand     {^NAND[2-4]x}
  nor      {^NOR[2-4]x}
  aoi      {^AOI[0-9]+x}
  oai      {^OAI[0-9]+x}
  xor      {^XN?OR2x}
  mux      {^AO2?22x}
  buffer   {^BUFx}
  and      {^AND[23]x}
  and_wide {^AND[45]x}
  and_or   {^AO21x}
}
# What a category takes when the netlist holds none of it
set fallback {
  flop SDFHx1 inverter INVx1 nand NAND2x1 nor NOR2x1 aoi AOI22x1 oai OAI22x1 xor XOR2x1 mux AO22x1 buffer BUFx2
  and AND2x2 and_wide AND4x1 and_or AO21x1
}
# Inputs of these categories go to the cluster's tie-high net, the rest to
# its tie-low net, which shares the load between the two tie cells. The wide
# AND is tied high and AO21 low, the level at which an input that a fix
# leaves on its tie keeps the gate's function (an AND4 then serves as an
# AND3, an AO21 as an AND2).
set tied_high {nand aoi oai mux and_wide}

# Targets' extra cells and cluster counts, none by default
if {![info exists spare_target_mix]} {
  set spare_target_mix {}
}
if {![info exists spare_target_clusters]} {
  set spare_target_clusters {}
}

proc signal_pin {iterm direction} {
  expr {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}}
}

proc barred {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The mix: in each category that a cluster takes, the master that the
# netlist uses most, as RVT
set wanted [dict keys $spare_mix]
foreach extra [dict values $spare_target_mix] {
  lappend wanted {*}[dict keys $extra]
}
set usage [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_[RL]$} $master -> stem]} continue
  dict incr usage $stem
}
set mix {}
foreach {category pattern} $categories {
  if {$category ni $wanted} continue
  set best ""
  set best_count 0
  dict for {stem count} $usage {
    if {![regexp $pattern $stem]} continue
    set name ${stem}_ASAP7_75t_R
    if {[barred $name] || [$db findMaster $name] eq "NULL"} continue
    if {$count > $best_count || ($count == $best_count && $stem < $best)} {
      set best $stem
      set best_count $count
    }
  }
  if {$best eq ""} {
    set best [dict get $fallback $category]
  }
  dict set mix $category ${best}_ASAP7_75t_R
  puts [format "spares: %-8s %-24s %5d in the netlist" $category ${best}_ASAP7_75t_R $best_count]
}

set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Trial placement: the centre of each target's cells. A target of several
# clusters is cut in x into as many groups of equal count, one cluster each.
global_placement -density $place_density
set targets {}
foreach {label prefixes} $spare_targets {
  set points {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match $prefix $name]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        break
      }
    }
  }
  if {[llength $points] == 0} {
    error "spare target $label: no cell matches $prefixes"
  }
  set parts [expr {[dict exists $spare_target_clusters $label] ? [dict get $spare_target_clusters $label] : 1}]
  set points [lsort -real -index 0 $points]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $points [expr {$part * [llength $points] / $parts}] \
      [expr {($part + 1) * [llength $points] / $parts - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set found [llength $group]
    lappend targets [list $label [expr {round($sum_x / $found)}] [expr {round($sum_y / $found)}] $found]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus NONE
  $inst setLocation 0 0
}

# Free intervals of each row: the row less every fixed cell, macro (with its
# halo), placement blockage and region that crosses it
set halo [expr {round($macro_halo * $unit)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Rows by height: a row cut under a bank has several segments at one y.
set site_width 0
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  dict lappend segments [$box yMin] [list [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows {}
foreach bottom [lsort -integer [dict keys $segments]] {
  set parts [lsort -integer -index 1 [dict get $segments $bottom]]
  lappend rows [list $bottom [lindex $parts 0 0] [lindex $parts 0 3] [lmap part $parts {lrange $part 1 2}] \
    [lindex $parts 0 1]]
}
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]

# Free intervals of a row: its segments less every obstacle that crosses it
proc free_intervals {row_entry obstacles} {
  lassign $row_entry bottom top orient parts
  set free {}
  foreach part $parts {
    lassign $part left right
    set cuts [lsort -integer -index 0 [lmap box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$y1 <= $bottom || $y0 >= $top || $x1 <= $left || $x0 >= $right} continue
      list $x0 $x1
    }]]
    set start $left
    foreach cut $cuts {
      lassign $cut x0 x1
      if {$x0 > $start} {
        lappend free [list $start $x0]
      }
      if {$x1 > $start} {
        set start $x1
      }
    }
    if {$right > $start} {
      lappend free [list $start $right]
    }
  }
  return $free
}

# Cluster shape of a mix (category and count pairs): the cells and the ties
# in two rows, widest first into the shorter row. Returns the rows and width.
proc cluster_shape {cluster_mix} {
  global db mix tie_high_master tie_low_master
  set shape_cells {}
  dict for {category count} $cluster_mix {
    set master [$db findMaster [dict get $mix $category]]
    for {set k 0} {$k < $count} {incr k} {
      lappend shape_cells [list ${category}_$k $master [$master getWidth] $category]
    }
  }
  lappend shape_cells [list tiehi $tie_high_master [$tie_high_master getWidth] tie]
  lappend shape_cells [list tielo $tie_low_master [$tie_low_master getWidth] tie]
  set lines {{} {}}
  set line_width {0 0}
  foreach cell [lsort -integer -decreasing -index 2 $shape_cells] {
    set line [expr {[lindex $line_width 0] <= [lindex $line_width 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $cell]]
    lset line_width $line [expr {[lindex $line_width $line] + [lindex $cell 2]}]
  }
  return [list $lines [tcl::mathfunc::max {*}$line_width]]
}
set shape [cluster_shape $spare_mix]
set gap [expr {round($spare_gap * $unit)}]

# Best free spot for a cluster of the given width near (x, y) within reach:
# two adjacent rows whose free intervals share that width. Returns x and row
# index.
proc find_spot {x y reach cluster_width} {
  global rows obstacles site_width row_height
  set best ""
  set best_cost ""
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    set lower [lindex $rows $index]
    set upper [lindex $rows [expr {$index + 1}]]
    if {[lindex $upper 0] != [lindex $lower 1]} continue
    set centre_y [lindex $lower 1]
    if {abs($centre_y - $y) > $reach} continue
    foreach a [free_intervals $lower $obstacles] {
      foreach b [free_intervals $upper $obstacles] {
        set lo [expr {max([lindex $a 0], [lindex $b 0])}]
        set hi [expr {min([lindex $a 1], [lindex $b 1])}]
        # Every segment starts on the site grid of the first
        set origin [lindex $lower 4]
        set lo [expr {$origin + (($lo - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$hi - $lo < $cluster_width} continue
        set want [expr {$x - $cluster_width / 2}]
        set left [expr {min(max($want, $lo), $hi - $cluster_width)}]
        set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
        if {$left < $lo} {
          set left [expr {$left + $site_width}]
        }
        if {$left + $cluster_width > $hi} continue
        set dx [expr {$left + $cluster_width / 2 - $x}]
        set dy [expr {$centre_y - $y}]
        set cost [expr {hypot($dx, $dy)}]
        if {$cost > $reach} continue
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $left $index]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

set clusters 0
set spare_cells 0
proc place_cluster {left row_index label shape} {
  global block rows gap obstacles clusters spare_cells unit tied_high row_height
  lassign $shape lines cluster_width
  incr clusters
  set id [format %02d $clusters]
  set one [odb::dbNet_create $block spare_${id}_one]
  set zero [odb::dbNet_create $block spare_${id}_zero]
  foreach net [list $one $zero] {
    $net setSigType SIGNAL
  }
  foreach line {0 1} {
    set row [lindex $rows [expr {$row_index + $line}]]
    set x $left
    foreach cell [lindex $lines $line] {
      lassign $cell suffix master width category
      set inst [odb::dbInst_create $block $master spare_${id}_$suffix]
      $inst setOrient [lindex $row 2]
      $inst setLocation $x [lindex $row 0]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr spare_cells
      if {$category eq "tie"} {
        set output [lindex [lmap iterm [$inst getITerms] {
          if {![signal_pin $iterm OUTPUT]} continue
          set iterm
        }] 0]
        $output connect [expr {$suffix eq "tiehi" ? $one : $zero}]
      } else {
        set net [expr {$category in $tied_high ? $one : $zero}]
        foreach iterm [$inst getITerms] {
          if {[signal_pin $iterm INPUT]} {
            $iterm connect $net
          }
        }
      }
      # Flops stay free of dont_touch, which stops the tree builder; they
      # have no clock and the repair has nothing to do on them.
      if {$category ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  # The tie nets are kept from buffering and resizing as well.
  foreach net [list $one $zero] {
    $net setDoNotTouch 1
  }
  set bottom [lindex $rows $row_index 0]
  lappend obstacles [list [expr {$left - $gap}] [expr {$bottom - $gap}] \
    [expr {$left + $cluster_width + $gap}] [expr {$bottom + 2 * $row_height + $gap}]]
  puts [format "spares: cluster %s %-16s at %.3f %.3f" $id $label \
    [expr {double($left) / $unit}] [expr {double($bottom) / $unit}]]
}

# Beside the targets first, then the regular pitch. A target's extra cells
# come on top of the mix.
foreach target $targets {
  lassign $target label x y found
  set target_shape $shape
  if {[dict exists $spare_target_mix $label]} {
    set target_mix $spare_mix
    dict for {category count} [dict get $spare_target_mix $label] {
      dict incr target_mix $category $count
    }
    set target_shape [cluster_shape $target_mix]
  }
  set spot [find_spot $x $y [expr {100000 * $unit}] [lindex $target_shape 1]]
  if {$spot eq ""} {
    error "spare target $label: no free spot"
  }
  place_cluster {*}$spot "$label" $target_shape
  puts [format "spares: target %s, %d cells about %.1f %.1f" $label $found \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
lassign $spare_pitch pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $unit)}]
set pitch_y [expr {round($pitch_y * $unit)}]
set reach [expr {round($spare_reach * $unit)}]
set dropped 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set spot [find_spot $x $y $reach [lindex $shape 1]]
    if {$spot eq ""} {
      incr dropped
      continue
    }
    place_cluster {*}$spot pitch $shape
  }
}
global_connect

# Checks
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
  incr standard
}
set faults 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm INPUT] && [$iterm getNet] eq "NULL"} {
      puts "spare [$inst getName] has an open input [[$iterm getMTerm] getName]"
      incr faults
    }
  }
}
stop_on $faults "spare inputs left open"
puts [format "spares: %d clusters, %d spare cells against %d function cells (%.2f%%), %d pitch points without room" \
  $clusters $spare_cells $standard [expr {100.0 * $spare_cells / $standard}] $dropped]

save_stage 4_1_spares
