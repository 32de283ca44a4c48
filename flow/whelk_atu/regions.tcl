# Placement regions in the north strip
# The AXI front end and the reset synchronizers are held at the west end, next
# to their pins, up to the space that bank 0 keeps for its own logic on its
# west side. Each slice stage is held in a band above the configuration pins
# of its slice, up to the space of that slice's bank, and slice 0's stage
# shares the west band. Only registers are held, and the logic between them
# follows. The register file and the error log stay free. The register file
# feeds all four stages and the directory tables, and the error log merges
# the reports of all four stages in one cycle, so the placer puts both
# between them. Held at the west end, the register file's buses to the other
# stages piled its cells against the band's east edge, where they overflowed.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_bottom [expr {round(($slice_y + $slice_height + $macro_halo) * $unit)}]

proc add_band {name left right prefixes} {
  global block core strip_bottom
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $strip_bottom $right [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  puts "region $name: [llength [$group getInsts]] instances"
}

# West edge of the configuration pins, in slice coordinates
set configuration_left [tcl::mathfunc::min {*}[lmap mterm [[[ord::get_db] findMaster $slice_master] getMTerms] {
  if {![string match cfg_* [$mterm getName]]} continue
  [$mterm getBBox] xMin
}]]

set slice 0
foreach name $slices bank $banks {
  set stage [list "g_stage\\\[$slice\\\]."]
  set right [expr {[[[$block findInst $bank] getBBox] xMin] - round($bank_logic_width * $unit)}]
  if {$slice == 0} {
    add_band register_port [$core xMin] $right \
      [concat {u_axi_frontend. u_core_reset_sync. u_axi_reset_sync.} $stage]
  } else {
    set left [expr {[[[$block findInst $name] getBBox] xMin] + $configuration_left}]
    add_band slice_stage$slice $left $right $stage
  }
  incr slice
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
