source flow/oam_stamper/read.tcl
read_db $::env(STAGE_DB_IN)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
# Each partition draws its current through its M6 pin straps, so M7 lands on them every 2.7 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0 -nets {VDD VSS}
# The bumps feed M9 alone, which the sign-off extraction gives 0.4 ohm a square, as M8. Their
# straps are as wide as the layers allow, at a 6 um pair pitch, so that each bump
# lands on two or three straps of its net.
set mesh_pitch 6.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps land on their M6 pins
define_pdn_grid -name partitions -macro -cells oam_pipe -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# pll
# The pll's straps sit on the core pitch, so that its VSS straps on M9 line up with the core's.
set pll_box [[[ord::get_db_block] findInst u_pll] getBBox]
set dbu [[ord::get_db_block] getDefUnits]
set pll_x [expr {[$pll_box xMin] / double($dbu)}]
set pll_y [expr {[$pll_box yMin] / double($dbu)}]
set x_offset [expr {fmod(2.0 - $pll_x + 100 * $mesh_pitch, $mesh_pitch)}]
set y_offset [expr {fmod(2.0 - $pll_y + 100 * $mesh_pitch, $mesh_pitch)}]
define_pdn_grid -name pll -macro -instances u_pll -voltage_domains CORE -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid pll -layer M8 -width 1.8 -spacing 1.2 -pitch $mesh_pitch -offset $y_offset -nets {VDDPLL VSS}
add_pdn_stripe -grid pll -layer M9 -width 1.8 -spacing 1.2 -pitch $mesh_pitch -offset $x_offset -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# The grid keeps the halo clear and leaves the pll's VSS apart. Each VSS strap on M9 over the
# macro is joined across the halo to the core strap in line with it, which shares the ground.
set block [ord::get_db_block]
set vss [$block findNet VSS]
set m9 [[ord::get_db_tech] findLayer M9]
set vss_m9 {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] == $m9} {
      lappend vss_m9 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set joins [odb::dbSWire_create $vss ROUTED]
foreach strap $vss_m9 {
  lassign $strap x1 y1 x2 y2
  if {$x1 < [$pll_box xMin] || $x2 > [$pll_box xMax] || $y1 < [$pll_box yMin] || $y2 > [$pll_box yMax]} {
    continue
  }
  set below {}
  set above {}
  foreach other $vss_m9 {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 != $x1 || $ox2 != $x2} {
      continue
    }
    if {$oy2 <= $y1 && ($below eq {} || $oy2 > $below)} {
      set below $oy2
    }
    if {$oy1 >= $y2 && ($above eq {} || $oy1 < $above)} {
      set above $oy1
    }
  }
  if {$below ne {}} {
    odb::dbSBox_create $joins $m9 $x1 [expr {$below - 800}] $x2 $y2 STRIPE
  }
  if {$above ne {}} {
    odb::dbSBox_create $joins $m9 $x1 $y1 $x2 [expr {$above + 800}] STRIPE
  }
}

# The supplies enter at the bumps alone, so the edge pins that the grid adds are taken off.
foreach net {VDD VSS VDDPLL} {
  foreach bterm [[$block findNet $net] getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

foreach net {VDD VSS VDDPLL} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# bump feed points
# Bumps stand on a grid of about 50 um, VDD and VSS in a checkerboard. Each bump feeds every M9
# strap of its net under its 16 um pad, one point a strap. VDDPLL has its two points on its own
# straps over the macro.
proc m9_straps {net_name} {
  set m9 [[ord::get_db_tech] findLayer M9]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}
proc feed_points {net_name x y half_width} {
  set dbu [[ord::get_db_block] getDefUnits]
  set points {}
  foreach strap [m9_straps $net_name] {
    lassign $strap x1 y1 x2 y2
    if {$x2 < ($x - $half_width) * $dbu || $x1 > ($x + $half_width) * $dbu || $y * $dbu < $y1 || $y * $dbu > $y2} {
      continue
    }
    set point [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2.0 / $dbu}] $y]
    if {$point ni $points} {
      lappend points $point
    }
  }
  return $points
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set columns [expr {max(1, round($die_width / 50.0))}]
set rows [expr {max(1, round($die_height / 50.0))}]
set sources [dict create VDD {} VSS {}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {($i + 0.5) * $die_width / $columns}]
    set y [expr {($j + 0.5) * $die_height / $rows}]
    dict lappend sources $net {*}[feed_points $net $x $y 8.0]
  }
}
set pll_centre_y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2.0 / $dbu}]
set pll_straps {}
foreach strap [m9_straps VDDPLL] {
  lassign $strap x1 y1 x2 y2
  lappend pll_straps [expr {($x1 + $x2) / 2.0 / $dbu}]
}
set pll_straps [lsort -real $pll_straps]
foreach x [list [lindex $pll_straps 0] [lindex $pll_straps end]] {
  dict lappend sources VDDPLL [format {["M9", %.3f, %.3f]} $x $pll_centre_y]
}

set stream [open $::env(POWER_SOURCES) w]
puts $stream "\[power\]"
foreach net {VDD VSS VDDPLL} {
  set points [dict get $sources $net]
  puts "feed points $net: [llength $points]"
  if {[llength $points] == 0 || ($net eq "VDDPLL" && [llength $points] != 2)} {
    error "bump feed points for $net: [llength $points]"
  }
  puts $stream "sources.$net = \[[join $points {, }]\]"
}
close $stream

write_db $::env(STAGE_DB)
