source flow/common/views.tcl

# Counts the cells that hold repair added (named hold*) and their area, by the first
# load at the end of each chain of them (a scan input, a macro pin or other logic) and by
# what starts the chain (an input port, through its port buffer, or a register).
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef [split [string trim $::env(HOLD_EXTRA_LEFS)]] {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

set count 0
set area 0.0
set ends [dict create]
set starts [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr count
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]

    # chain ends: a hold cell whose load is no hold cell
    set net [output_net $inst]
    if {$net eq "NULL"} {
        continue
    }
    set kind ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_hold [$iterm getInst]]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK"} {
            set pin [[$iterm getMTerm] getName]
            regsub {\[.*} $pin {} pin
            set kind "[$master getName] pin $pin"
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            set kind "scan input"
        } else {
            set kind "logic"
        }
    }
    if {$kind eq ""} {
        continue
    }
    dict incr ends $kind

    # walk back to the start of the chain
    set cell $inst
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver ""
        set input [[lindex [lsearch -all -inline -not [lmap iterm [$cell getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : ""}
        }] ""] 0] getNet]
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || !([is_hold $driver] || [string match input* [$driver getName]])} {
            break
        }
        set cell $driver
    }
    if {[llength [$input getBTerms]]} {
        set origin "input port"
    } elseif {$driver eq ""} {
        set origin "no driver"
    } elseif {[[$driver getMaster] isSequential]} {
        set origin "register"
    } else {
        set origin "logic"
    }
    dict incr starts $origin
}

puts [format "hold cells: %d, %.1f um2" $count $area]
dict for {kind number} $ends {
    puts [format "  chains ending at %s: %d" $kind $number]
}
dict for {origin number} $starts {
    puts [format "  chains starting at %s: %d" $origin $number]
}
