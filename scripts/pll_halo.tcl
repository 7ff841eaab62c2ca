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
    if {[overlaps $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend crossings "[$net getName] on [$layer getName]"
      break
    }
  }
}
if {$routed == 0} {
  puts "check halo wiring: no routed signal net, wiring over the macro not judged"
} else {
  puts "check halo wiring: [llength $crossings] of $routed routed nets cross the macro below M8"
}

if {[llength $intruders] || [llength $crossings]} {
  error "halo: [lrange [concat $intruders $crossings] 0 9]"
}
puts "check halo: pass"
