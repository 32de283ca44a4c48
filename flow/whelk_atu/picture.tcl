# Picture of the placed or routed top

set kit $::env(KIT_DIR)
read_lef $kit/lef/tech.lef
read_lef $kit/lef/cells_R.lef
read_lef $kit/lef/cells_L.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_FILE)

# A routed top shows its wires above M1, a placed one its cells alone.
set routed [info exists ::env(ROUTED)]
gui::set_display_controls "Layers/*" visible $routed
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Nets/*" visible $routed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Units of the top in colour
set units {u_dir_crossbar* u_dir_bank* u_regfile* {u_axi_frontend* u_error_log*} g_stage* {input* output*}}
foreach patterns $units {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight [lsearch $units $patterns]
  }
}
gui::clear_selections

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
  [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
save_image -area $area -width 1200 $::env(IMAGE_FILE)
