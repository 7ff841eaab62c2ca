source flow/common/views.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl

set ::clock_tree_built 1
read_sdc $::env(PIPE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_EDITS)

# start cells
# Every cell of the release layout is locked, so that only the new cells take places.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
# pins and places of every net, to find the wires that the change makes stale
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set shapes [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set shapes [$net getName] [net_shape $net]
    }
}
global_route -start_incremental

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# new nets, cells and registers
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

set ties 0
proc reference {block ref} {
    lassign $ref kind value
    if {$kind eq "net"} {
        return [find_net $block $value]
    }
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_tie_$::ties"]
    set net [odb::dbNet_create $block "eco1_tie_net_$::ties"]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    incr ::ties
    lappend ::new_cells $tie
    return $net
}

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    dict for {pin ref} $pins {
        set net [reference $block $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

set new_registers {}
foreach register $eco_registers {
    lassign $register name master outputs
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    lappend new_cells $inst
    lappend new_registers $inst
    dict for {pin net_name} $outputs {
        set net [find_net $block $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# changed register inputs
set old_nets {}
foreach input $eco_inputs {
    lassign $input name pin ref
    set iterm [[find_inst $block $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets [$old getName]
        touch $old
    }
    set net [reference $block $ref]
    $iterm connect $net
    touch $net
}

set removed {}

# registers that the change leaves without a function
# The scan chain closes over each one: its scan input's net moves to the pins that its
# output fed in the chain.
foreach name $eco_removed_registers {
    set inst [find_inst $block $name]
    set scan_net [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            set pin [[$iterm getMTerm] getName]
            set peer [[$iterm getInst] getMaster]
            if {($pin eq "SI" && [string match SDFH* [$peer getName]]) || [string match DLL* [$peer getName]]} {
                $iterm disconnect
                $iterm connect $scan_net
                touch $scan_net
            }
        }
        lappend old_nets [$output getName]
        touch $output
    }
    foreach pin {D CLK} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend old_nets [$net getName]
            touch $net
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

# logic left without a load
proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [has_load $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
            lappend old_nets [$input getName]
            touch $input
        }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}

# first places: the mean of the placed cells each new cell connects to
proc connected_centre {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [dict exists $placed [$peer getName]]} {
                set box [$peer getBBox]
                set x [expr {$x + [$box xCenter]}]
                set y [expr {$y + [$box yCenter]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] 1
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set centre [connected_centre $inst $placed]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "[$inst getName] connects to no placed cell"
    }
}

# clock and scan of the new registers
# Each new flop takes the clock leaf whose buffer is nearest, and enters the scan chain
# just ahead of the nearest flop of that leaf, so that its link needs no lockup latch.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver ne "" && $flops > 0} {
        lappend leaves [list $net $driver]
    }
}
set chain_report {}
foreach inst $new_registers {
    set box [$inst getBBox]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net driver
        set other [$driver getBBox]
        set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set leaf [lindex $best 1]
    [$inst findITerm CLK] connect $leaf
    touch $leaf

    set next ""
    foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $inst || ![string match SDFH* [[$flop getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set other [$flop getBBox]
        set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
        if {$next eq "" || $distance < [lindex $next 0]} {
            set next [list $distance $flop]
        }
    }
    set next [lindex $next 1]
    set scan_input [$next findITerm SI]
    set link [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $link
    set output [[$inst findITerm QN] getNet]
    $scan_input connect $output
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    foreach net [list $link $output [[$next findITerm SE] getNet]] {
        touch $net
    }
    lappend chain_report "[$inst getName] on [$leaf getName], ahead of [$next getName]"
}

# legal places for the new cells only
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}
check_placement -verbose

# repair of the paths that the change made, on global routes
# Start cells are untouchable and locked here: repair may size and buffer only what the
# change added, and its legalizer would otherwise shift neighbours of new buffers.
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend start_insts [$inst getName]
    }
}
set_dont_touch [get_cells $start_insts]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
unset_dont_touch [get_cells $start_insts]

# detailed routes of the nets whose pins changed
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $shapes $name] || [dict get $shapes $name] ne [net_shape $net]} {
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# what changed
set report [open $::env(ECO_REPORTS)/eco_changes.rpt w]
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added "$name [[$inst getMaster] getName]"
    }
}
puts $report "cells added: [llength $added]"
foreach entry $added {
    puts $report "  added $entry"
}
puts $report "cells removed: [llength $removed]"
foreach entry $removed {
    puts $report "  removed $entry"
}
puts $report "nets rerouted: [llength $rerouted]"
foreach entry $chain_report {
    puts $report "  scan $entry"
}
close $report

global_connect
write_db $::env(STAGE_DB)
