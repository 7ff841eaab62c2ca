source flow/common/views.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# parasitics of the stage
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

set mode $::env(REPORT_MODE)
set prefix $::env(PIPE_REPORTS)/$::env(REPORT_STAGE)_$mode

# cells and area
set cells 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    switch -glob [$master getType] {
        BLOCK { set macro_area [expr {$macro_area + $size}] }
        CORE_SPACER { }
        CORE_WELLTAP { set area [expr {$area + $size}] }
        default {
            set area [expr {$area + $size}]
            incr cells
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set figures [open $prefix.figures w]
puts $figures [format "parasitics %s" [expr {$routed ? "extracted" : "estimated"}]]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" $area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($area + $macro_area) / $core_area}]]
if {$routed} {
    set length 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr length [[$net getWire] getLength]
        }
    }
    puts $figures [format "wire_length_um %.0f" [expr {$length / double($dbu)}]]
}
foreach corner {SS FF} {
    puts $figures [format "wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
    puts $figures [format "tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
    puts $figures [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
}

# clock arrival at the flops, midway between early and late, as sign-off reads it
# The SRAM clock pins are reported apart, since sign-off leaves macros out of the mean.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sram_clocks [$inst getName]/clk
    }
}
dict for {corner pins} [::clock_arrival::sinks [lindex [all_clocks] 0]] {
    set latencies {}
    set sram_latencies {}
    dict for {pin latency} $pins {
        if {[get_full_name $pin] in $sram_clocks} {
            lappend sram_latencies $latency
        } else {
            lappend latencies $latency
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $figures [format "insertion_%s_ps %.1f" $corner $mean]
    puts $figures [format "skew_%s_ps %.1f" $corner [expr {$high - $low}]]
    puts $figures [format "farthest_from_mean_%s_ps %.1f" $corner [expr {max($high - $mean, $mean - $low)}]]
    if {[llength $sram_latencies]} {
        set sram_mean [expr {[tcl::mathop::+ {*}$sram_latencies] / [llength $sram_latencies]}]
        puts $figures [format "sram_clock_lead_%s_ps %.1f" $corner [expr {$mean - $sram_mean}]]
    }
}
close $figures

foreach corner {SS FF} {
    report_clock_latency -scenes $corner > $prefix.latency_$corner
    report_clock_skew -scenes $corner >> $prefix.latency_$corner
    report_clock_skew -hold -scenes $corner >> $prefix.latency_$corner
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded > $prefix.max_$corner
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded > $prefix.min_$corner
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $prefix.electrical
if {$routed} {
    report_wire_length -summary > $prefix.wires
}
