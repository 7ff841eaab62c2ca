source flow/common/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(PIPE_LEF) $::env(PLL_LEF)]] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Display controls only take effect inside the viewer, so the views are drawn there.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  save_image -width 1600 $::env(PICTURE)

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set west [[[$block findInst u_pipe_w1] getBBox] xMax]
  set east [[[$block findInst u_pipe_e1] getBBox] xMin]
  set spine [list [expr {$west / double($dbu) - 5}] 0 [expr {$east / double($dbu) + 5}] [expr {[[$block getDieArea] yMax] / double($dbu)}]]
  save_image -area $spine -width 800 $::env(SPINE_PICTURE)

  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M7 M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -width 1600 $::env(GRID_PICTURE)
} false
