source flow/common/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(PIPE_LEF) $::env(PLL_LEF)]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set halo [expr {round($::env(CHECK_HALO_UM) * $dbu)}]
set plls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oam_pll"} {
    lappend plls $inst
  }
}
if {[llength $plls] != 1} {
  error "halo: [llength $plls] oam_pll instances found, 1 expected"
}
set pll [lindex $plls 0]
set box [$pll getBBox]
if {![$pll isPlaced]} {
  error "halo: [$pll getName] is not placed"
}
set x1 [expr {[$box xMin] - $halo}]
set y1 [expr {[$box yMin] - $halo}]
set x2 [expr {[$box xMax] + $halo}]
set y2 [expr {[$box yMax] + $halo}]
proc overlaps {shape x1 y1 x2 y2} {
  expr {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2}
}

# cells within the halo
set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "check halo cells: [llength $intruders] within $::env(CHECK_HALO_UM) um of [$pll getName]"

# signal wires below M8 over the macro
# A net of the PLL may end on its own pin, which lies inside the outline, so the part of
# such a net's shape that lies over the macro must stay within one of its pin shapes.
set margin [expr {round(0.1 * $dbu)}]
set pin_boxes [dict create]
set transform [odb::dbTransform]
$transform setOrient [$pll getOrient]
$transform setOffset [$pll getOrigin]
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set pin_box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $pin_box
      dict lappend pin_boxes [$net getName] [list [expr {[$pin_box xMin] - $margin}] [expr {[$pin_box yMin] - $margin}] \
        [expr {[$pin_box xMax] + $margin}] [expr {[$pin_box yMax] + $margin}]]
    }
  }
}

proc on_own_pin {shape net box pin_boxes} {
  if {![dict exists $pin_boxes [$net getName]]} {
    return 0
  }
  set x1 [expr {max([$shape xMin], [$box xMin])}]
  set y1 [expr {max([$shape yMin], [$box yMin])}]
  set x2 [expr {min([$shape xMax], [$box xMax])}]
  set y2 [expr {min([$shape yMax], [$box yMax])}]
  foreach pin [dict get $pin_boxes [$net getName]] {
    lassign $pin px1 py1 px2 py2
    if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
      return 1
    }
  }
  return 0
}

set crossings {}
set routed 0
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] >= 8} {
      continue
    }
    if {[overlaps $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]] && ![on_own_pin $shape $net $box $pin_boxes]} {
      lappend crossings "[$net getName] on [$layer getName]"
      break
    }
  }
}

# The wiring part needs a routed layout. At placement it is left out only when asked.
if {$routed == 0} {
  if {$::env(CHECK_HALO_WIRING)} {
    error "halo: no routed signal net in $::env(CHECK_DEF), so the wiring over the macro cannot be judged"
  }
  puts "check halo wiring: not judged, $::env(CHECK_DEF) is a placement"
} else {
  puts "check halo wiring: [llength $crossings] of $routed routed nets cross the macro below M8"
}

if {[llength $intruders] || [llength $crossings]} {
  error "halo: [lrange [concat $intruders $crossings] 0 9]"
}
puts "check halo: pass"
