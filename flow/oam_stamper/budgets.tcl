source flow/common/views.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [dict get $cell_libs $corner] [list $::env(PIPE_LIB_$corner) $::env(PLL_LIB_$corner)]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set extract_args [list -for_timing -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args

# shortfalls read by flat timing
# Each file holds one line a timed partition input pin: place, port and the margin of its
# earliest arrival over the partition's minimum input delay. A pin takes the largest
# shortfall of any mode and corner.
set target $::env(BUDGET_MARGIN_PS)
set needs {}
foreach file $::env(BUDGET_MARGINS) {
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {![llength $lines]} {
        error "$file: no partition pin"
    }
    foreach line $lines {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            error "$file: unread line '$line'"
        }
        lassign $line place port margin
        set need [expr {$target - $margin}]
        if {$need > 0 && (![dict exists $needs $place/$port] || $need > [dict get $needs $place/$port])} {
            dict set needs $place/$port $need
        }
    }
}

# A pin that the earlier mode's pass took is left to it, since the cells it added serve
# both modes.
set skipped {}
if {[info exists ::env(BUDGET_SKIP)]} {
    set stream [open $::env(BUDGET_SKIP)]
    set skipped [split [string trim [read $stream]] \n]
    close $stream
}

# repair-only hold targets
# The partition's timing view holds only its registers' own hold, which the partition's
# minimum input delays exceed, so the top's repair alone leaves those budgets to chance.
# Each pin that falls short gets a minimum delay on each edge that asks the hold repair
# for the missing arrival: with the value set to the pin's hold slack plus the shortfall,
# the pin misses hold by exactly the shortfall. These constraints live in this session
# alone and are never handed off.
set taken {}
set cells_before [llength [get_cells *]]
puts [format "%-28s %9s %9s %9s" pin "need (ps)" "rise" "fall"]
dict for {name need} $needs {
    if {$name in $skipped} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "partition pin $name: not found in the top"
    }
    set slacks [lmap edge {rise fall} { get_property $pin slack_min_$edge }]
    if {[lindex $slacks 0] > 1e29 && [lindex $slacks 1] > 1e29} {
        continue
    }
    foreach edge {rise fall} slack $slacks {
        if {$slack < 1e29} {
            set_min_delay -${edge}_to $pin [expr {$slack + $need}]
        }
    }
    lappend taken $name
    puts [format "%-28s %9.2f %9.2f %9.2f" $name $need {*}$slacks]
}
set stream [open $::env(BUDGET_TAKEN) w]
puts $stream [join $taken \n]
close $stream

# hold repair and routing of the changed nets
# Only the new cells move. The repair pads only ends that miss hold, which with these
# targets are the pins above.
if {[llength $taken]} {
    puts "partition pins under their budget plus $target ps in this mode: [llength $taken]"
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin 0 -skip_pin_swap -hold_missed_only
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    extract_parasitics {*}$extract_args
    foreach name $taken {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        puts [format "%-28s slack after repair %9.2f ps" $name [get_property $pin slack_min]]
    }
    puts "cells added: [expr {[llength [get_cells *]] - $cells_before}]"
    report_worst_slack -min
    report_worst_slack -max
    drt::check_drc -output_file $::env(TOP_REPORTS)/7_budget_drc.rpt
} else {
    puts "no partition pin under its budget plus $target ps in this mode"
}

global_connect
write_db $::env(STAGE_DB)
