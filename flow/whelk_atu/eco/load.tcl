# Database of the metal fix from its spliced DEF

source flow/common/setup.tcl
read_lef $kit/lef/tech.lef
read_lef $kit/lef/cells_R.lef
read_lef $kit/lef/cells_L.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $out/12_metal_eco.spliced.def

# Settings that the layout tool keeps in its database and a DEF does not carry
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/${level}_cts.tcl]} {
  source $::env(LAYOUT_HOOKS)/${level}_cts.tcl
}

# Spares stay dont_touch, the rewired ones too, and so do their tie nets.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(one|zero)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
save_stage 12_metal_eco
