source flow/common/views.tcl

# One corner a session, as sign-off times them.
set corner $::env(REPORT_CORNER)
foreach lib [concat [dict get $cell_libs $corner] [list $::env(PIPE_LIB) $::env(PLL_LIB)]] {
    read_liberty $lib
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# parasitics
# Above M7 the platform gives no resistance. The grid there carries no signal, and the
# values keep extraction from stopping on it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
if {$::env(REPORT_STAGE) eq "6_cts"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

set name $::env(REPORT_STAGE)_$::env(REPORT_MODE)_$corner
set report $::env(TOP_REPORTS)/$name.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# clock arrivals of both levels
# A partition's registers count at its clk pin plus the mean of the earliest and latest
# insertion delay of its model.
proc insertion_delay {lib_file kind} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(.(\[0-9.\]+)"
    regexp $pattern $text -> value
    return $value
}
set earliest [insertion_delay $::env(PIPE_LIB) min]
set latest [insertion_delay $::env(PIPE_LIB) max]
set insertion [expr {($earliest + $latest) / 2}]

set block [ord::get_db_block]
set spine {}
set pipes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "oam_pipe"} {
        lappend pipes [$inst getName]
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {![$master isSequential] || $clock_pin eq "NULL"} {
        continue
    }
    set pin [get_pins [string map {\[ \\[ \] \\] * \\* ? \\?} [$inst getName]/CLK]]
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] $::env(REPORT_CLOCK)] >= 0} {
        lappend spine [get_property $pin arrival_max_rise]
    }
}
set spine_mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
set spine_first [tcl::mathfunc::min {*}$spine]
set spine_last [tcl::mathfunc::max {*}$spine]

set stream [open $::env(TOP_REPORTS)/$name.clocks w]
puts $stream [format "spine registers %d, mean %.1f ps, %.1f to %.1f ps" [llength $spine] $spine_mean $spine_first $spine_last]
set first $spine_first
set last $spine_last
set worst_offset 0.0
foreach pipe $pipes {
    set pin_arrival [get_property [get_pins $pipe/clk] arrival_max_rise]
    set offset [expr {$spine_mean - $pin_arrival - $insertion}]
    puts $stream [format "%s clk pin %.1f ps, registers %.1f ps (%.1f to %.1f), spine offset %+.1f ps" $pipe \
        $pin_arrival [expr {$pin_arrival + $insertion}] [expr {$pin_arrival + $earliest}] [expr {$pin_arrival + $latest}] $offset]
    set first [expr {min($first, $pin_arrival + $earliest)}]
    set last [expr {max($last, $pin_arrival + $latest)}]
    if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
    }
}
set pipe_mean [expr {$spine_mean - $worst_offset}]
set port_arrival [get_property [get_ports core_clk_out] arrival_max_rise]
puts $stream [format "core_clk_out %.1f ps, offset d to the partitions' registers %+.1f ps" $port_arrival \
    [expr {[tcl::mathop::+ {*}[lmap pipe $pipes {get_property [get_pins $pipe/clk] arrival_max_rise}]] / [llength $pipes] + $insertion - $port_arrival}]]
puts $stream [format "skew across both levels %.1f ps" [expr {$last - $first}]]
close $stream

set figures [open $::env(TOP_REPORTS)/$name.figures w]
puts $figures [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $figures [format "spine_latency_ps %.1f" $spine_mean]
puts $figures [format "level_offset_ps %.1f" $worst_offset]
puts $figures [format "hierarchy_skew_ps %.1f" [expr {$last - $first}]]
close $figures
