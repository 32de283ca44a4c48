# Placement regions in the north strip
# Each slice stage is held in a band of the rows under the banks, from its
# slice's first configuration pin to 16 um past the last: its command
# registers in the upper rows, its other registers in the lower ones. The
# AXI front end and the reset synchronizers are held in a column at the west
# edge, next to their pins, above slice 0's band. The registers are held
# together with the logic that only they feed, and the rest follows. The
# register file, the error log and the crossbar stay free, because each of
# them talks to all four stages or banks, but out of the band rows.
#
# The placer keeps every cell that is not a member out of a band. Bands of the
# strip's full height left the crossbar, register file and error log only the
# space around the banks, and they piled up beside bank 1, where their wires
# overflowed in the rows under it.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_bottom [expr {round(($slice_y + $slice_height + $macro_halo) * $unit)}]
set band_top [expr {[[[$block findInst [lindex $banks 0]] getBBox] yMin] - round($band_top_gap * $unit)}]

proc add_band {name left bottom right top prefixes} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  # Logic fed by the band's registers alone, such as the inverters behind
  # their QN outputs, belongs in the band too. Left out, it lined the band's
  # edge in one column, with every wire to the slice's pins through it.
  set added 1
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        incr inputs
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL" || [$driver getGroup] ne $group} {
          set inside 0
          break
        }
      }
      if {$inside && $inputs > 0} {
        $group addInst $inst
        set added 1
      }
    }
  }
  puts "region $name: [llength [$group getInsts]] instances"
}

# Span of the configuration pins, in slice coordinates
set configuration_boxes [lmap mterm [[[ord::get_db] findMaster $slice_master] getMTerms] {
  if {![string match cfg_* [$mterm getName]]} continue
  $mterm getBBox
}]
set configuration_left [tcl::mathfunc::min {*}[lmap box $configuration_boxes {$box xMin}]]
set configuration_right [tcl::mathfunc::max {*}[lmap box $configuration_boxes {$box xMax}]]

# Stage bands
# Every register of a stage stood in the band's lowest rows, next to the
# slice's pins, so that the write data broadcast to the four stages and the
# two return chains ran in the same few rows above the slices, and those rows
# overflowed. The command registers now take the band's upper rows, and the
# broadcast runs there; their wires to the slice's pins run down on M5.
set command_floor [expr {$strip_bottom + round($command_band_floor * $unit)}]
set band_edges {}
set slice 0
foreach name $slices {
  set left [expr {[[[$block findInst $name] getBBox] xMin] + $configuration_left}]
  set right [expr {[[[$block findInst $name] getBBox] xMin] + $configuration_right + round($stage_band_reach * $unit)}]
  set stage "g_stage\\\[$slice\\\]."
  add_band slice_command$slice $left $command_floor $right $band_top \
    [lmap register {cfg_wdata cfg_addr cfg_op} {string cat $stage u_slice_stage. $register "\\\["}]
  add_band slice_stage$slice $left $strip_bottom $right $command_floor [list $stage]
  lappend band_edges $left $right
  incr slice
}

# The band rows between the bands
# The crossbar, register file and error log gathered in the band rows between
# stage 1's band and bank 1, across the buses between the stages, and
# overflowed there. Those rows now hold no cells.
foreach {left right} [concat [list [$core xMin]] $band_edges [list [$core xMax]]] {
  if {$right > $left} {
    [odb::dbBlockage_create $block $left $strip_bottom $right $band_top] setSoft
  }
}

# Register port column
add_band register_port [$core xMin] $band_top [expr {[$core xMin] + round($port_band_width * $unit)}] [$core yMax] \
  {u_axi_frontend. u_core_reset_sync. u_axi_reset_sync.}

# Keep-outs under the banks and along their edges
# Wires that pass a bank have only the rows under it and M6 over it, so the
# rows under a bank, and 4 um to either side, hold no cells. A cluster of
# logic that straddled a bank overflowed there. Beside a bank the pin edge
# and the back edge keep 2.16 um free: cells that stood against bank 1's
# back sent their wires through the gcells that the bank half covers. The
# keep-outs are soft, because the rows beside a bank end in its tap cells.
set bank_margin [expr {round(4.0 * $unit)}]
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  [odb::dbBlockage_create $block [expr {[$box xMin] - $bank_margin}] $strip_bottom [expr {[$box xMax] + $bank_margin}] \
    [$box yMin]] setSoft
  [odb::dbBlockage_create $block [expr {[$box xMin] - round($bank_pin_clearance * $unit)}] [$box yMin] [$box xMin] [$box yMax]] setSoft
  [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + round($bank_pin_clearance * $unit)}] \
    [$box yMax]] setSoft
  # The bank's bottom corners: the keep-out under the bank reaches up beside
  # it for bank_corner_height. Cells that stood there sent their wires along
  # the gcell row that the bank's bottom edge half covers, which overflowed
  # at bank 1's south-east corner.
  set corner_top [expr {[$box yMin] + round($bank_corner_height * $unit)}]
  [odb::dbBlockage_create $block [expr {[$box xMin] - $bank_margin}] [$box yMin] [$box xMin] $corner_top] setSoft
  [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $bank_margin}] $corner_top] setSoft
}

# No rows under the banks
# The rows under a bank hold no cells, yet their rails, and the vias from the
# rails up to each M5 strap, took M2 and M4 tracks there, where every wire
# that passes the bank runs: the overflow stood in the columns of those vias.
# The rows are cut there, and leave a routing channel.
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set west_end [expr {[$box xMin] - $bank_margin}]
  set east_end [expr {[$box xMax] + $bank_margin}]
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $strip_bottom || [$row_box yMax] > [$box yMin] ||
        [$row_box xMax] <= $west_end || [$row_box xMin] >= $east_end} continue
    set site [$row getSite]
    set row_name [$row getName]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($west_end - $origin_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${row_name}_w $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$origin_x + (($east_end - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${row_name}_e $site $east_x $origin_y $orientation HORIZONTAL $east_sites $spacing
    }
    incr cut
  }
  puts "rows cut under $name: $cut"
}

# Keep-outs beside the slices
# The strips west and east of the row of slices and the channels between
# them are a few microns wide. Left open, the west strip fills with register
# port logic whose wires then overflow on their way up to the north strip,
# so the placer keeps out of them. The keep-outs are soft because the rows
# there end in the tap cells of the slices' edges.
set slice_boxes [lsort -integer -index 0 [lmap name $slices {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box xMax]
}]]
set band [[[$block findInst [lindex $slices 0]] getBBox] yMin]
set band_top [[[$block findInst [lindex $slices 0]] getBBox] yMax]
set left [$core xMin]
foreach box [concat $slice_boxes [list [list [$core xMax] [$core xMax]]]] {
  if {[lindex $box 0] > $left} {
    [odb::dbBlockage_create $block $left $band [lindex $box 0] $band_top] setSoft
  }
  set left [lindex $box 1]
}
puts "keep-outs: [llength [$block getBlockages]] beside the slices"
