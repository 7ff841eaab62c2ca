source flow/oam_stamper/read.tcl
read_verilog $::env(TOP_NETLIST)
link_design oam_stamper

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# row of partitions
set pipe_master [[ord::get_db] findMaster oam_pipe]
set pipe_width [expr {[$pipe_master getWidth] / double($dbu)}]
set pipe_height [expr {[$pipe_master getHeight] / double($dbu)}]

# Origins snap to 0.432 um in x (sites and M3, M5 tracks alike) and 2.16 um in y (rows and M4
# tracks), so that the partitions' pins stay on the top's tracks. A mirrored east copy needs
# its origin 0.216 um off that grid, less the remainder of its width, so that both its pins
# and its rows land on the top's tracks and sites. The shift is taken westward, which keeps
# the die inside its outline.
set x_grid 0.432
set y_grid 2.16
set band [snap $::env(TOP_BAND_UM) $y_grid]
set die_height [expr {$pipe_height + 2 * $band}]
set mirror_shift [expr {fmod(0.216 - $pipe_width, $x_grid)}]
if {$mirror_shift > 0} {
  set mirror_shift [expr {$mirror_shift - $x_grid}]
}

set x_w2 0.0
set x_w1 [snap [expr {$x_w2 + $pipe_width + $::env(TOP_CHANNEL_UM)}] $x_grid]
set spine_left [expr {$x_w1 + $pipe_width}]
set x_e1 [expr {[snap [expr {$spine_left + $::env(TOP_SPINE_UM)}] $x_grid] + $mirror_shift}]
set spine_right $x_e1
set x_e2 [expr {[snap [expr {$x_e1 + $pipe_width + $::env(TOP_CHANNEL_UM)}] $x_grid] + $mirror_shift}]
set die_width [snap [expr {$x_e2 + $pipe_width}] 0.054]
if {$die_width < $x_e2 + $pipe_width} {
  set die_width [expr {$die_width + 0.054}]
}

# The rows stop one row short of the north edge. A rail on the die edge gets no via stack to
# M7, and the cells along it were fed over 50 um of rail (3.6% VSS drop).
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width [expr {$die_height - 0.27}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

place_macro -macro_name u_pipe_w2 -location "$x_w2 $band" -orientation R0 -exact
place_macro -macro_name u_pipe_w1 -location "$x_w1 $band" -orientation R0 -exact
place_macro -macro_name u_pipe_e1 -location "$x_e1 $band" -orientation MY -exact
place_macro -macro_name u_pipe_e2 -location "$x_e2 $band" -orientation MY -exact

# pll at the spine centre, pins on M5 tracks
set pll_size 25.0
set pll_x [expr {[snap [expr {($spine_left + $spine_right - $pll_size) / 2}] 0.048] + 0.012}]
set pll_y [snap [expr {($die_height - $pll_size) / 2}] 0.27]
place_macro -macro_name u_pll -location "$pll_x $pll_y" -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pll halo, free of cells
set halo $::env(PLL_HALO_UM)
set halo_box [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] \
  [expr {$pll_x + $pll_size + $halo}] [expr {$pll_y + $pll_size + $halo}]]
proc box_dbu {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [lmap value $box {expr {round($value * $dbu)}}]
}
odb::dbBlockage_create $block {*}[box_dbu $halo_box]

# routing blockage over the pll
# M1 to M7 are blocked 0.3 um inside the macro edge, which leaves its edge pins open. On M7
# the blockage lies between the macro's supply pins, where the grid's vias land.
set inner_box [box_dbu [list [expr {$pll_x + 0.3}] [expr {$pll_y + 0.3}] \
  [expr {$pll_x + $pll_size - 0.3}] [expr {$pll_y + $pll_size - 0.3}]]]
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$inner_box
}
set m7 [$tech findLayer M7]
set supply_edges {}
foreach iterm [[$block findInst u_pll] getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {$layer eq $m7} {
      lappend supply_edges [list [$rect xMin] [$rect xMax]]
    }
  }
}
lassign $inner_box left bottom right top
foreach edges [lsort -integer -index 0 $supply_edges] {
  if {[lindex $edges 0] > $left} {
    odb::dbObstruction_create $block $m7 $left $bottom [lindex $edges 0] $top
  }
  set left [expr {max($left, [lindex $edges 1])}]
}
if {$left < $right} {
  odb::dbObstruction_create $block $m7 $left $bottom $right $top
}

# channels
# The channels carry wires only. Rows there would be 10 um long and get no taps.
set channels [list [list [expr {$x_w2 + $pipe_width}] $band $x_w1 [expr {$band + $pipe_height}]] \
  [list [expr {$x_e1 + $pipe_width}] $band $x_e2 [expr {$band + $pipe_height}]]]
foreach channel $channels {
  odb::dbBlockage_create $block {*}[box_dbu $channel]
}

# rows and taps
# Rows are cut out of the keep-outs as well as under the macros, so that no tap or endcap
# lands there.
cut_rows -halo_width_x 0.5 -halo_width_y 0.54
proc cut_rows_at {box} {
  set block [ord::get_db_block]
  lassign [box_dbu $box] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] <= $x1 || [$bbox xMin] >= $x2 || [$bbox yMax] <= $y1 || [$bbox yMin] >= $y2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$bbox yMin]
    set pieces [list [list [$bbox xMin] $x1] [list $x2 [$bbox xMax]]]
    odb::dbRow_destroy $row
    foreach piece $pieces {
      lassign $piece left right
      set left [expr {int(ceil(($left - [$bbox xMin]) / double($site_width))) * $site_width + [$bbox xMin]}]
      set sites [expr {($right - $left) / $site_width}]
      if {$sites >= 20} {
        odb::dbRow_create $block ${name}_$left $site $left $row_y $orient HORIZONTAL $sites $site_width
      }
    }
  }
}

# One more row goes each way at the halo, because the grid's straps stop a little short of it.
lassign $halo_box x1 y1 x2 y2
cut_rows_at [list $x1 [expr {$y1 - 0.54}] $x2 [expr {$y2 + 0.54}]]
foreach channel $channels {
  cut_rows_at $channel
}

# no row on the south edge
# The rail under the lowest row lies on the die edge, half as wide as the others and with
# half their via stacks to M7, and the south port buffers on it switch in every cycle at
# line rate (2.6% VSS drop against the top's 2%). The lowest row goes, so that every rail
# under cells is a full one, as at the north edge.
set core_bottom [[$block getCoreArea] yMin]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $core_bottom} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

puts [format "die %.3f x %.3f um, channels %.3f and %.3f um, spine %.3f um, bands %.3f um" \
  $die_width $die_height [expr {$x_w1 - $x_w2 - $pipe_width}] [expr {$x_e2 - $x_e1 - $pipe_width}] \
  [expr {$spine_right - $spine_left}] $band]
puts [format "pll at %.3f %.3f, halo %.1f um" $pll_x $pll_y $halo]

write_db $::env(STAGE_DB)
