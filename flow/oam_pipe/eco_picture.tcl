source flow/common/views.tcl
source flow/common/unit_cells.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells that the ECO added, by the change report
set added {}
set report [open $::env(ECO_CHANGES)]
while {[gets $report line] >= 0} {
  if {[regexp {^  added (\S+) (\S+)$} $line -> name master]} {
    lappend added $name
  }
}
close $report
if {![llength $added]} {
  error "no added cells in $::env(ECO_CHANGES)"
}

# the new cone, the new flops and the repair cells, and the box around them
set groups [dict create]
set box {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name of the change report is not in the layout"
  }
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set groups $name 1
  } elseif {[string match eco1_* $name]} {
    dict set groups $name 0
  } else {
    dict set groups $name 6
  }
  set bbox [$inst getBBox]
  if {$box eq ""} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
}
puts "cells marked: [llength $added]"

# pictures of the whole partition and of the changed region
$block destroyNetWires
$block setCoreArea [$block getDieArea]
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  dict for {name group} $groups {
    gui::highlight_inst $name $group
  }

  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu) - 6.0}]
  set right [expr {[$die xMax] / double($dbu) + 6.0}]
  set top [expr {[$die yMax] / double($dbu) + 6.0}]
  set bottom [draw_legend [expr {$left + 2.0}] -9.0 5.0 {
    0 "ECO 1 logic: the bin scale and the CTRL read"
    1 "ECO 1 flops: bin_shift"
    6 "ECO 1 repair and hold buffers"
    #a0a0a0 "outline: release 1.0 cells, unchanged and locked"
  }]
  save_image -area [list $left $bottom $right $top] -width $::env(PICTURE_WIDTH) $::env(PICTURE)

  lassign $box x0 y0 x1 y1
  set margin 8.0
  save_image -area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
    [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_ZOOM)
} false
