source flow/oam_stamper/read.tcl
read_db $::env(STAGE_DB_IN)

proc span {inst_name} {
  set box [[[ord::get_db_block] findInst $inst_name] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [format "%.3f-%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# packet ports above and below their pipe
foreach k {0 1 2 3} pipe {u_pipe_w2 u_pipe_w1 u_pipe_e1 u_pipe_e2} {
  set_io_pin_constraint -pin_names [get_ports in${k}_*] -region top:[span $pipe]
  set_io_pin_constraint -pin_names [get_ports out${k}_*] -region bottom:[span $pipe]
}

# spine ports: clock and reset north, registers and test south
set spine_left [lindex [split [span u_pipe_w1] -] 1]
set spine_right [lindex [split [span u_pipe_e1] -] 0]
set spine $spine_left-$spine_right
set_io_pin_constraint -pin_names [get_ports {ref_clk core_rst_n core_clk_out}] -region top:$spine
set_io_pin_constraint -pin_names [get_ports {reg_* scan_*}] -region bottom:$spine

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_DB)
