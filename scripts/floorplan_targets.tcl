source flow/common/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(PIPE_LEF) $::env(PLL_LEF)]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "check fault: $text"
}
proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}
proc level {layer_name} {
  [[ord::get_db_tech] findLayer $layer_name] getRoutingLevel
}

# routing layers
# The flow's settings are held to the layer plan: M6 at most in the partition, M7 at the top.
set top_layer [lindex [split $::env(TOP_SIGNAL_LAYERS) -] 1]
if {[level $top_layer] > [level M7]} {
  fault "top signal layers $::env(TOP_SIGNAL_LAYERS) reach above M7"
}
set layout_settings [open flow/common/layout.tcl]
set pipe_layers {}
foreach line [split [read $layout_settings] \n] {
  if {[regexp {^\s*set_routing_layers\s+-signal\s+(\S+)} $line -> pipe_layers]} {
    break
  }
}
close $layout_settings
if {$pipe_layers eq ""} {
  fault "no set_routing_layers -signal in the partition settings"
} elseif {[level [lindex [split $pipe_layers -] 1]] > [level M6]} {
  fault "partition signal layers $pipe_layers reach above M6"
}
set highest [expr {$design eq "oam_pipe" ? "M6" : "M7"}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level $highest]} {
        fault "port [$bterm getName] on [[$box getTechLayer] getName], above $highest"
      }
    }
  }
}
puts "check layers: partition $pipe_layers, top $::env(TOP_SIGNAL_LAYERS), ports of $design up to $highest"

# scan chains
# A chain runs from scan_in[i] through scan flops (SI in, QN out, buffers and inverters
# between) to scan_out[i], and every scan flop lies on one. Until the first chain is stitched
# the chains are reported and not judged.
proc next_on_chain {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return NULL
}
proc chain_length {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    return -2
  }
  set net [$port getNet]
  set length 0
  set visited {}
  while {1} {
    set next [next_on_chain $net "scan_out\[$index\]"]
    if {$next eq "port"} {
      return $length
    }
    if {$next eq "NULL" || [dict exists $visited $next]} {
      return -1
    }
    dict set visited $next 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
}
if {$design eq "oam_pipe"} {
  set chains {0 1 2 3 4 5 6 7}
} else {
  set chains {32 33 34 35}
}
set lengths {}
foreach index $chains {
  set length [chain_length $index]
  if {$length == -2} {
    fault "scan port pair $index of $design is missing"
  }
  lappend lengths $length
}
if {[lsearch -not $lengths -1] < 0} {
  puts "check chains: not stitched yet, [llength $chains] chains of $design not judged"
} else {
  foreach index $chains length $lengths {
    if {$length == -1 || $length == 0} {
      fault "scan chain $index of $design is broken or empty"
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chained [tcl::mathop::+ {*}[lmap length $lengths {expr {max($length, 0)}}]]
  if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops of $design are on a chain"
  }
  puts "check chains: lengths $lengths, $scan_flops scan flops"
}

if {$design eq "oam_pipe"} {
  # sram orientation
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]] && [$inst getOrient] ne $::env(PIPE_SRAM_ORIENT)} {
      fault "[$inst getName] is [$inst getOrient], $::env(PIPE_SRAM_ORIENT) planned"
    }
  }
} else {
  # macro orientation
  set planned {u_pipe_w2 R0 u_pipe_w1 R0 u_pipe_e1 MY u_pipe_e2 MY u_pll R0}
  foreach {name orient} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "$name is missing"
    } elseif {[$inst getOrient] ne $orient || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fault "$name is [$inst getOrient] [$inst getPlacementStatus], $orient and fixed planned"
    }
  }

  # partition copies on the top's grid
  # Every copy must put its pin centres on the top's tracks of the pin's layer and its cell
  # rows on the top's site grid, with the same rail order. A mirrored copy maps a local x to
  # its origin's x minus x, so its site grid follows from the right edge of the copy.
  set top_rows [$block getRows]
  if {![llength $top_rows]} {
    fault "the top has no rows"
  } else {
    set top_site [[lindex $top_rows 0] getSite]
    set site_width [$top_site getWidth]
    set row_height [$top_site getHeight]
    lassign [[lindex $top_rows 0] getOrigin] x_ref y_ref
    set flip_ref [expr {[[lindex $top_rows 0] getOrient] in {MX R180}}]
    foreach row $top_rows {
      lassign [$row getOrigin] x y
      set flip [expr {[$row getOrient] in {MX R180}}]
      if {[$row getSite] ne $top_site || ($x - $x_ref) % $site_width || ($y - $y_ref) % $row_height
          || $flip != ($flip_ref ^ (($y - $y_ref) / $row_height) % 2)} {
        fault "top row [$row getName] at ([um $x], [um $y]) [$row getOrient] is off the grid of the other rows"
        break
      }
    }
  }

  set partition_rows {}
  set partition_def [open $::env(CHECK_PARTITION_DEF)]
  while {[gets $partition_def line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      break
    }
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units] && $units != int($dbu)} {
      fault "$::env(CHECK_PARTITION_DEF) has $units units a micron, the top $dbu"
    }
    if {[regexp {^\s*ROW\s} $line]} {
      if {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|FN|FS)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;} \
          $line -> site_name x y orient count step]} {
        lappend partition_rows [list $site_name $x $y [expr {$orient in {S FS}}] $count $step]
      } else {
        fault "row line not read: [string trim $line]"
      }
    }
  }
  close $partition_def
  if {![llength $partition_rows]} {
    fault "no rows in $::env(CHECK_PARTITION_DEF)"
  }

  # track patterns by layer, along the direction that the layer routes
  proc track_offset {layer doubled} {
    if {![dict exists $::track_patterns $layer]} {
      set grid [[ord::get_db_block] findTrackGrid $layer]
      set patterns {}
      if {$grid ne "NULL"} {
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set count [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
        for {set i 0} {$i < $count} {incr i} {
          lappend patterns [expr {$vertical ? [$grid getGridPatternX $i] : [$grid getGridPatternY $i]}]
        }
      }
      dict set ::track_patterns $layer $patterns
    }
    set best ""
    foreach pattern [dict get $::track_patterns $layer] {
      lassign $pattern origin count step
      set index [expr {max(0, min($count - 1, round(($doubled / 2.0 - $origin) / $step)))}]
      set offset [expr {($doubled - 2 * ($origin + $index * $step)) / 2.0}]
      if {$best eq "" || abs($offset) < abs($best)} {
        set best $offset
      }
    }
    return $best
  }
  set track_patterns {}

  foreach name {u_pipe_w2 u_pipe_w1 u_pipe_e1 u_pipe_e2} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      fault "$name is $orient, so its grid is not checked"
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set sign [expr {$orient eq "MY" ? -1 : 1}]
    set box [$inst getBBox]

    # pins
    set offsets {}
    set pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {[$layer getType] ne "ROUTING"} {
            continue
          }
          incr pins
          if {[$layer getDirection] eq "VERTICAL"} {
            set doubled [expr {2 * $origin_x + $sign * ([$shape xMin] + [$shape xMax])}]
          } else {
            set doubled [expr {2 * $origin_y + [$shape yMin] + [$shape yMax]}]
          }
          set offset [track_offset $layer $doubled]
          set layer_name [$layer getName]
          if {$offset eq ""} {
            dict set offsets $layer_name none {}
          } elseif {![dict exists $offsets $layer_name $offset]} {
            dict set offsets $layer_name $offset "[$mterm getName] at [um [expr {$doubled / 2.0}]]"
          }
        }
      }
    }
    if {!$pins} {
      fault "$name: its master has no signal pins, so no track is checked"
    }
    set pin_report {}
    foreach layer_name [lsort [dict keys $offsets]] {
      set found [dict get $offsets $layer_name]
      if {[dict exists $found none]} {
        fault "$name: the top has no $layer_name tracks for its pins"
        continue
      }
      lappend pin_report "$layer_name [join [lmap offset [lsort -real [dict keys $found]] {um $offset}] /]"
      foreach offset [dict keys $found] {
        if {$offset != 0} {
          fault "$name: pin centres [um $offset] um off the top's $layer_name tracks, first [dict get $found $offset]"
        }
      }
    }

    # rows
    set site_offsets {}
    set row_offsets {}
    foreach row [expr {[llength $top_rows] ? $partition_rows : {}}] {
      lassign $row site_name x y flip count step
      if {$site_name ne [$top_site getName] || $step != $site_width} {
        fault "$name: partition row at ([um $x], [um $y]) has site $site_name step $step, the top [$top_site getName] [um $site_width]"
        break
      }
      set top_x [expr {$origin_x + $sign * $x}]
      set top_y [expr {$origin_y + $y}]
      set site_offset [expr {($top_x - $x_ref) % $site_width}]
      set row_offset [expr {($top_y - $y_ref) % $row_height}]
      dict set site_offsets $site_offset 1
      dict set row_offsets $row_offset 1
      if {$row_offset == 0 && $flip != ($flip_ref ^ (($top_y - $y_ref) / $row_height) % 2)} {
        fault "$name: partition row at local y [um $y] lands on a top row of the other rail order"
        break
      }
    }
    set site_offsets [lsort -integer [dict keys $site_offsets]]
    set row_offsets [lsort -integer [dict keys $row_offsets]]
    if {$site_offsets ne "" && $site_offsets ne "0"} {
      fault "$name: cell sites [join [lmap offset $site_offsets {um $offset}] /] um off the top's site grid of [um $site_width] um"
    }
    if {$row_offsets ne "" && $row_offsets ne "0"} {
      fault "$name: cell rows [join [lmap offset $row_offsets {um $offset}] /] um off the top's row grid of [um $row_height] um"
    }
    puts "check grid $name: $orient at ([um [$box xMin]], [um [$box yMin]]), $pins pin shapes, track offsets\
      [join $pin_report {, }] um, site offset [join [lmap offset $site_offsets {um $offset}] /] um,\
      row offset [join [lmap offset $row_offsets {um $offset}] /] um"
  }

  # pin sides
  proc span {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [$box xMin] [$box xMax]
  }
  set spine [list [lindex [span u_pipe_w1] 1] [lindex [span u_pipe_e1] 0]]
  set rules {}
  foreach k {0 1 2 3} pipe {u_pipe_w2 u_pipe_w1 u_pipe_e1 u_pipe_e2} {
    lappend rules "in${k}_*" north [span $pipe] "out${k}_*" south [span $pipe]
  }
  lappend rules ref_clk north $spine core_rst_n north $spine core_clk_out north $spine
  lappend rules reg_* south $spine scan_* south $spine
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set rule {}
    foreach {pattern edge range} $rules {
      if {[string match $pattern $name]} {
        set rule [list $edge $range]
        break
      }
    }
    if {$rule eq ""} {
      fault "port $name has no planned edge"
      continue
    }
    lassign $rule edge range
    set box [$bterm getBBox]
    set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    set on_edge [expr {$edge eq "north" ? [$box yMax] == $y : [$box yMin] == $y}]
    if {!$on_edge || [$box xMin] < [lindex $range 0] || [$box xMax] > [lindex $range 1]} {
      incr misplaced
      if {$misplaced <= 10} {
        fault "port $name at ([um [$box xMin]], [um [$box yMin]]), planned $edge within [um [lindex $range 0]] to [um [lindex $range 1]]"
      }
    }
  }
  puts "check pins: [llength [$block getBTerms]] ports, $misplaced off their planned edge"

  # keep-outs
  set pll_box [[$block findInst u_pll] getBBox]
  set halo [expr {round($::env(CHECK_HALO_UM) * $dbu)}]
  set halo_box [list [expr {[$pll_box xMin] - $halo}] [expr {[$pll_box yMin] - $halo}] \
    [expr {[$pll_box xMax] + $halo}] [expr {[$pll_box yMax] + $halo}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [lindex $halo_box 0] && [$box yMin] <= [lindex $halo_box 1] \
        && [$box xMax] >= [lindex $halo_box 2] && [$box yMax] >= [lindex $halo_box 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no hard placement blockage over the pll and its $::env(CHECK_HALO_UM) um halo"
  }
  # Each of M1 to M7 must be closed over the macro, 0.5 um in from its edge, by blockages
  # and the macro's own supply pins, sampled every 20 nm across and at three heights.
  set margin [expr {round(0.5 * $dbu)}]
  set pll [$block findInst u_pll]
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set closed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer} {
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach iterm [$pll getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          if {$shape_layer eq $layer} {
            lappend closed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
    set open_at {}
    set x_from [expr {[$pll_box xMin] + $margin}]
    set x_to [expr {[$pll_box xMax] - $margin}]
    foreach y [list [expr {[$pll_box yMin] + $margin}] [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}] [expr {[$pll_box yMax] - $margin}]] {
      for {set x $x_from} {$x <= $x_to && $open_at eq ""} {incr x 20} {
        set covered 0
        foreach box $closed {
          lassign $box x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set open_at "([um $x], [um $y])"
        }
      }
    }
    if {$open_at ne ""} {
      fault "$layer_name is open over the pll at $open_at"
    }
  }
  set core_supply [$block findNet VDD]
  if {$core_supply eq "NULL"} {
    fault "no VDD net"
    set core_supply_wires {}
  } else {
    set core_supply_wires [$core_supply getSWires]
  }
  foreach swire $core_supply_wires {
    foreach box [$swire getWires] {
      if {[$box xMax] > [lindex $halo_box 0] && [$box xMin] < [lindex $halo_box 2] \
          && [$box yMax] > [lindex $halo_box 1] && [$box yMin] < [lindex $halo_box 3]} {
        fault "VDD [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}] at ([um [$box xMin]], [um [$box yMin]]) inside the pll halo"
        break
      }
    }
  }
  set pll_supply [[$block findInst u_pll] findITerm VDDPLL]
  if {[$pll_supply getNet] eq "NULL" || [[$pll_supply getNet] getName] ne "VDDPLL" || [llength [[$pll_supply getNet] getITerms]] != 1} {
    fault "VDDPLL does not feed u_pll alone"
  }
  puts "check keep-outs: pll halo [um $halo] um, routing blockage M1 to M7"
}

if {[llength $faults]} {
  error "floorplan targets of $design: [llength $faults] faults"
}
puts "check floorplan targets $design: pass"
