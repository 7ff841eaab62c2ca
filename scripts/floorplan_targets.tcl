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
