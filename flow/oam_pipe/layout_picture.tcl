source flow/common/views.tcl
source flow/common/unit_cells.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells by unit and class
# Buffers from the port, timing and electrical repair steps are one class here. The reset
# register of the partition's own module and the scan lock-up latches are drawn plain.
set units {u_input u_parser u_record_builder u_realigner u_histogram u_regs}
set classes {
  clock {^clkbuf_}
  repair {^(input|output|hold|rebuffer|max_length|load_slew|wire)[0-9]+$|^scan_(in|out)_(leaf_)?buffer_}
  reset {^local_rst_n}
  scan {^scan_lockup_}
  logic {^_[0-9]+_$|^remap}
}
cell_kinds kind $block $units $classes
set owner [assign_logic kind $units]

set tally [dict create]
foreach inst [array names kind] {
  dict incr tally [cell_group kind $owner $inst]
}
puts "cells by group: $tally"

# picture
# The session's copy drops its wires, which would hide the cells, and keeps the signal nets
# visible so that the viewer marks the pins. The viewer outlines the rows' area with cuts to
# the macros, so the copy takes the die as its core area. The SRAMs keep their own drawing.
$block destroyNetWires
$block setCoreArea [$block getDieArea]
set colours {u_histogram 0 u_input 1 u_parser 2 u_record_builder 3 u_realigner 4 clock 5 repair 6 u_regs 7}
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach inst [array names kind] {
    set group [cell_group kind $owner $inst]
    if {[dict exists $colours $group] && ![$inst isBlock]} {
      gui::highlight_inst [$inst getName] [dict get $colours $group]
    }
  }

  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu) - 6.0}]
  set right [expr {[$die xMax] / double($dbu) + 6.0}]
  set top [expr {[$die yMax] / double($dbu) + 6.0}]
  set bottom [draw_legend [expr {$left + 2.0}] -9.0 5.0 {
    1 "u_input, port registers and delay line"
    2 "u_parser"
    3 "u_record_builder"
    4 "u_realigner"
    0 "u_histogram"
    7 "u_regs"
    5 "clock tree: clkbuf_*"
    6 "port and repair buffers"
    #a0a0a0 "outline: shared logic, reset register, scan lock-up latches"
    #de2060 "pins on M5: packet data, north and south"
    #bef351 "pins on M4: time, reset, scan and bus, spine side"
  }]
  save_image -area [list $left $bottom $right $top] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
