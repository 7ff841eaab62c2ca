# cells by unit
# Registers and macros keep their unit's instance prefix through synthesis, but the logic
# between them is renamed. A renamed cell is given the unit whose registers and macros it
# feeds, and failing that the unit that drives it. A cell that the cones of two units reach
# is shared.

# Fills the array $kinds with a kind for every cell: its unit, or the first class in $classes
# (class and name pattern pairs) whose pattern matches. Logic must be the class "logic".
proc cell_kinds {kinds block units classes} {
  upvar $kinds kind
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      continue
    }
    set name [$inst getName]
    set prefix [lindex [split $name .] 0]
    if {$prefix in $units} {
      set kind($inst) $prefix
      continue
    }
    if {$type eq "BLOCK"} {
      continue
    }
    foreach {class pattern} $classes {
      if {[regexp $pattern $name]} {
        set kind($inst) $class
        break
      }
    }
    if {![info exists kind($inst)]} {
      error "cell $name matches no unit or class"
    }
  }
}

# The cone passes through logic and repair buffers, and stops at the cells in $stops.
proc unit_cone {kinds unit direction stops} {
  upvar $kinds kind
  set reached [dict create]
  set pending {}
  foreach inst [array names kind] {
    if {$kind($inst) eq $unit} {
      lappend pending $inst
    }
  }
  set from [expr {$direction eq "back" ? "isInputSignal" : "isOutputSignal"}]
  set to [expr {$direction eq "back" ? "isOutputSignal" : "isInputSignal"}]
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm $from] || [$iterm isClocked]} {
          continue
        }
        foreach other [$net getITerms] {
          if {![$other $to] || [$other isClocked]} {
            continue
          }
          set cell [$other getInst]
          if {![info exists kind($cell)] || $kind($cell) ni {logic repair} || [dict exists $reached $cell]
              || [dict exists $stops $cell]} {
            continue
          }
          dict set reached $cell 1
          lappend next $cell
        }
      }
    }
    set pending $next
  }
  return [dict keys $reached]
}

# returns the unit of each logic cell that one unit alone reaches, or "shared", backward
# cones first
proc assign_logic {kinds units} {
  upvar $kinds kind
  set owner [dict create]
  foreach direction {back forward} {
    set reach [dict create]
    foreach unit $units {
      foreach cell [unit_cone kind $unit $direction $owner] {
        if {$kind($cell) eq "logic" && ![dict exists $owner $cell]} {
          dict lappend reach $cell $unit
        }
      }
    }
    dict for {cell reaching} $reach {
      dict set owner $cell [expr {[llength $reaching] == 1 ? [lindex $reaching 0] : "shared"}]
    }
  }
  return $owner
}

# a cell's group in the pictures: its unit, its class, or "shared" for logic of no one unit
proc cell_group {kinds owner inst} {
  upvar $kinds kind
  if {$kind($inst) ne "logic"} {
    return $kind($inst)
  }
  return [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : "shared"}]
}

# Highlight groups have fixed colours: green, yellow, cyan, magenta, red, dark green, dark
# magenta and blue. The legend is drawn below the die, a coloured mark and a text a line.
set highlight_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
proc draw_legend {left top step entries} {
  global highlight_colours
  set y $top
  foreach {group text} $entries {
    set colour [expr {[string is integer $group] ? [lindex $highlight_colours $group] : $group}]
    gui::add_label $left $y "\u25a0" "left center" $colour 11
    gui::add_label [expr {$left + 0.8 * $step}] $y $text "left center" #d0d0d0 11
    set y [expr {$y - $step}]
  }
  return $y
}
