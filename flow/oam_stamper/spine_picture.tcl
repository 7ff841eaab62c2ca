source flow/common/views.tcl
source flow/common/unit_cells.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(PIPE_LEF) $::env(PLL_LEF)]] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells by unit and class
# The clock tree is the hand-built trunk (clock_*) and the tree builder's buffers (clkbuf_*).
# Port buffers stand at the top's pins, repair buffers come from timing and electrical repair,
# and lock-up latches join the scan chains.
set units {u_tod_counter u_time_fanout u_reg_bridge u_bus_fanout u_clock_reset}
set classes {
  clock {^(clock_|clkbuf_)}
  port {^(input|output)[0-9]+$|^(port_buffer|scan_out_buffer|scan_out_leaf_buffer|scan_mode_select_buffer)}
  repair {^(hold|rebuffer|max_length|load_slew|wire)[0-9]+$}
  scan {^scan_lockup_}
  logic {^_[0-9]+_$|^remap}
}
cell_kinds kind $block $units $classes
set owner [assign_logic kind $units]

# zones
# The spine lies between the inner partitions and is split at the PLL's centre. The bands lie
# above and below the partition row.
set west [[[$block findInst u_pipe_w1] getBBox] xMax]
set east [[[$block findInst u_pipe_e1] getBBox] xMin]
set row_bottom [[[$block findInst u_pipe_w1] getBBox] yMin]
set row_top [[[$block findInst u_pipe_w1] getBBox] yMax]
set pll_box [[$block findInst u_pll] getBBox]
set pll_centre [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]
proc zone {inst} {
  global west east row_bottom row_top pll_centre
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $row_top} {
    return north_band
  }
  if {$y <= $row_bottom} {
    return south_band
  }
  if {$x < $west || $x > $east} {
    return channels
  }
  return [expr {$y > $pll_centre ? "spine_north" : "spine_south"}]
}

# cell counts by zone
set zones {spine_north spine_south north_band south_band channels}
set tally [dict create]
foreach inst [array names kind] {
  set group [cell_group kind $owner $inst]
  if {$group in $units} {
    set group [expr {[[$inst getMaster] isSequential] ? "$group registers" : "$group logic"}]
  } elseif {$group eq "shared"} {
    set group "shared logic"
  }
  dict incr tally "$group [zone $inst]"
}
set report [open $::env(SPINE_REPORT) w]
puts $report [format "%-24s %12s %12s %12s %12s %9s" cells {*}$zones]
set groups {}
foreach unit $units {
  lappend groups "$unit registers" "$unit logic"
}
foreach group [concat $groups {"shared logic" clock port repair scan}] {
  set row [lmap zone $zones {expr {[dict exists $tally "$group $zone"] ? [dict get $tally "$group $zone"] : 0}}]
  puts $report [format "%-24s %12d %12d %12d %12d %9d" $group {*}$row]
}
puts $report ""
puts $report [format "spine x %.2f to %.2f um, PLL centre y %.2f um, partitions y %.2f to %.2f um" \
  [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$pll_centre / double($dbu)}] \
  [expr {$row_bottom / double($dbu)}] [expr {$row_top / double($dbu)}]]
puts $report ""

# paths to the partitions
# Each partition port is traced through buffers and logic to the first unit register. The
# registers found and the cells on the way are given by their centre and zones.
proc centre {insts} {
  global dbu
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [format "(%.1f, %.1f)" [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}
puts $report [format "%-9s %-10s %4s %13s  %-14s %9s %14s %5s %14s  %s" partition ports pins "pin y (um)" unit \
  registers "at (um)" cells "at (um)" "zones of registers; cells"]
foreach partition {u_pipe_w2 u_pipe_w1 u_pipe_e1 u_pipe_e2} {
  foreach {ports pattern} {time {^time_} bus {^bus_(req|we|addr|wdata)\M} bus_return {^bus_(ack|rdata)\M}} {
    set pins {}
    set sources [dict create]
    set between [dict create]
    foreach iterm [[$block findInst $partition] getITerms] {
      if {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
    set pending $pins
    while {[llength $pending]} {
      set next {}
      foreach term $pending {
        set upstream [$term isInputSignal]
        foreach other [[$term getNet] getITerms] {
          if {$upstream ? ![$other isOutputSignal] : ![$other isInputSignal]} {
            continue
          }
          set cell [$other getInst]
          if {![info exists kind($cell)] || [dict exists $between $cell]} {
            continue
          }
          if {$kind($cell) in $units} {
            dict set sources $cell 1
            continue
          }
          dict set between $cell 1
          foreach pin [$cell getITerms] {
            if {[$pin getNet] ne "NULL" && ($upstream ? [$pin isInputSignal] : [$pin isOutputSignal])} {
              lappend next $pin
            }
          }
        }
      }
      set pending $next
    }
    if {![llength $pins] || ![dict size $sources]} {
      error "$partition $ports: no pins or no unit register found"
    }
    set pin_heights [lmap pin $pins {expr {[[$pin getBBox] yMin] / double($dbu)}}]
    set source_units [lsort -unique [lmap cell [dict keys $sources] {set kind($cell)}]]
    set zones_of [dict create]
    foreach {group cells} [list registers [dict keys $sources] cells [dict keys $between]] {
      set counts [dict create]
      foreach cell $cells {
        dict incr counts [zone $cell]
      }
      dict set zones_of $group $counts
    }
    puts $report [format "%-9s %-10s %4d %6.1f-%6.1f  %-14s %9d %14s %5d %14s  %s; %s" $partition $ports [llength $pins] \
      [tcl::mathfunc::min {*}$pin_heights] [tcl::mathfunc::max {*}$pin_heights] [join $source_units +] \
      [dict size $sources] [centre [dict keys $sources]] [dict size $between] \
      [expr {[dict size $between] ? [centre [dict keys $between]] : "-"}] \
      [dict get $zones_of registers] [dict get $zones_of cells]]
  }
}
close $report

# picture
# The session's copy drops its wires, which would hide the cells, and keeps the signal nets
# visible so that the viewer marks the pins. The viewer outlines the rows' area with a cut
# from the halo to the die edge that reads like a boundary, so the copy takes the die as its
# core area.
$block destroyNetWires
$block setCoreArea [$block getDieArea]
set colours {u_bus_fanout 0 u_time_fanout 1 u_reg_bridge 2 u_clock_reset 3 u_tod_counter 4 clock 5 repair 6 port 7}
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach inst [array names kind] {
    set group [cell_group kind $owner $inst]
    if {[dict exists $colours $group]} {
      gui::highlight_inst [$inst getName] [dict get $colours $group]
    }
  }

  set margin 15.0
  set left [expr {$west / double($dbu) - $margin}]
  set right [expr {$east / double($dbu) + $margin}]
  set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set bottom [draw_legend [expr {$left + 2.0}] -12.0 5.0 {
    4 "u_tod_counter, time of day"
    1 "u_time_fanout, time delivery"
    2 "u_reg_bridge, register bridge"
    0 "u_bus_fanout, register bus fan-out"
    3 "u_clock_reset"
    5 "clock tree: clock_*, clkbuf_*"
    6 "repair: hold*, rebuffer*, max_length*, load_slew*, wire*"
    7 "port buffers: input*, output*, port_buffer*, scan_*_buffer*"
    #a0a0a0 "outline: shared logic, scan lock-up latches"
    #de2060 "top pins on M5"
  }]
  save_image -area [list $left $bottom $right [expr {$die_top + 1.0}]] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
