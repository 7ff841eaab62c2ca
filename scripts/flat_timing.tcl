source flow/common/views.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clock [dict get {func core_clk shift scan_clk} $mode]
set partitions {u_pipe_w2 u_pipe_w1 u_pipe_e1 u_pipe_e2}

foreach name {FLAT_TOP_NETLIST FLAT_PIPE_NETLIST FLAT_TOP_SPEF FLAT_PIPE_SPEF FLAT_PLL_LIB FLAT_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: cannot read $::env($name)"
    }
}

# libraries of one corner
# With several corners in one session the generated clocks' latencies mix, so each
# session loads one. The partition's timing model is not read, since its netlist
# stands in its place.
foreach lib [concat [dict get $cell_libs $corner] $macro_libs [list $::env(FLAT_PLL_LIB)]] {
    read_liberty $lib
}

# both levels
# The top netlist instantiates oam_pipe without a module, so the partition's netlist
# supplies it. No LEF is read, which makes every cell without Liberty a link error.
read_verilog $::env(FLAT_PIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes oam_stamper]} {
    error "link: a cell of either netlist has no Liberty view"
}
foreach partition $partitions {
    if {[get_property [get_cells $partition] ref_name] ne "oam_pipe" || ![llength [get_cells $partition/*]]} {
        error "link: $partition holds no partition netlist"
    }
}

# parasitics of both levels, the partition's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PIPE_SPEF)
}

# A top constraint of these kinds on a partition pin was written for the black box view,
# so the run stops on one until its flat meaning is settled here. Constraint files that
# the SDC sources are read in its place.
proc sdc_text {file} {
    set stream [open $file]
    set lines {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^source\s+(\S+\.sdc)\s*$} $line -> included]} {
            set line [sdc_text $included]
        }
        lappend lines $line
    }
    close $stream
    return [join $lines \n]
}
set text [sdc_text $::env(FLAT_SDC)]
set commands {set_disable_timing|set_clock_latency|set_case_analysis|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_input_delay|set_output_delay|create_clock|create_generated_clock}
if {[regexp -line "^\\s*($commands)\\M.*\\mu_pipe_\\w+/" $text line]} {
    error "constraints: a partition pin in '$line'"
}

# constraints
# The top's SDC is read as it stands. Its only pins below the top are the PLL's, and it
# sets no exception, latency or disabled arc on the partitions. Its port budgets count
# from the mean clock arrival at the spine registers, as at the top alone, so the
# partitions' registers are kept out of that mean here. The partition's own SDC is not
# read, since the top drives every partition port.
set helper {source /opt/signoff/sdc.tcl}
if {[llength [regexp -all -inline -line "^$helper\$" $text]] != 1} {
    error "constraints: '$helper' is not in $::env(FLAT_SDC) exactly once"
}
set spine_mean {
rename ::clock_arrival::sinks ::clock_arrival::block_sinks
proc ::clock_arrival::sinks {clock} {
    dict map {corner pins} [::clock_arrival::block_sinks $clock] {
        dict filter $pins script {pin time} { expr {![string match u_pipe_* [get_full_name $pin]]} }
    }
}
}
set flat_sdc [file rootname $::env(FLAT_REPORT)].sdc
set stream [open $flat_sdc w]
puts $stream [regsub -line "^$helper\$" $text "$helper\n$spine_mean"]
close $stream
set ::clock_tree_built 1
read_sdc $flat_sdc

# The SRAMs have a typical view only. The partition's SDC gives their cells 10% in place
# of 5%, and that derate is carried over, since the flat run reads the SRAMs directly.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only
set_propagated_clock [all_clocks]

set results {}
proc check {name pass text} {
    set line [format "check %s/%s/%s: %s %s" $name $::mode $::corner [expr {$pass ? "PASS" : "FAIL"}] $text]
    puts $line
    lappend ::results $line
}

proc level {name} {
    if {[regexp {^(u_pipe_\w+)/} $name -> partition]} {
        return $partition
    }
    return top
}

# annotation
# A driver without a load has no wire to extract, so only loaded nets must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially} $line -> partial]} {
        set section partial
    } elseif {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend unannotated $name
        }
    }
}
check parasitics [expr {![llength $unannotated] && $partial == 0}] \
    [format "%d loaded nets unannotated, %d in part (first: %s)" [llength $unannotated] $partial \
    [expr {[llength $unannotated] ? [lindex $unannotated 0] : "none"}]]

# paths
set report [open $::env(FLAT_REPORT) w]
set worst {}
foreach side {max min} {
    with_output_to_variable text {
        report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
    }
    puts $report $text
    set start none
    set end none
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    dict set worst $side [list $start $end]
}
foreach side {max min} {
    with_output_to_variable text { report_checks -path_delay $side -sort_by_slack -group_path_count 20 -format end }
    puts $report $text
}

# endpoints by level
set tally {}
foreach name [concat top $partitions] {
    dict set tally $name {max 1e30 min 1e30 max_count 0 min_count 0 endpoints 0}
}
# Unloaded cell outputs count as endpoints to the timer but carry no check.
foreach pin [sta::endpoints] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        continue
    }
    set name [level [get_full_name $pin]]
    dict with tally $name {
        incr endpoints
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {$slack < 1e29} {
                set $side [expr {min([set $side], $slack)}]
                if {$slack < 0} {
                    incr ${side}_count
                }
            }
        }
    }
}
puts $report [format "%-10s %10s %12s %12s %10s %10s" level endpoints "setup (ps)" "hold (ps)" "setup viol" "hold viol"]
dict for {name figures} $tally {
    dict with figures {
        puts $report [format "%-10s %10d %12.1f %12.1f %10d %10d" $name $endpoints $max $min $max_count $min_count]
    }
}

foreach {side name} {max setup min hold} {
    set slack [worst_slack -$side]
    set count [sta::endpoint_violation_count $side]
    set counted [tcl::mathop::+ {*}[lmap figures [dict values $tally] { dict get $figures ${side}_count }]]
    set found [expr {$slack < 1e29 && [lindex [dict get $worst $side] 0] ne "none"}]
    set text [format "worst slack %+.1f ps, %d violating endpoints, worst path %s -> %s" $slack $count {*}[dict get $worst $side]]
    if {$counted != $count} {
        append text ", $counted violating endpoints by level"
    }
    check $name [expr {$found && $slack >= 0 && $count == 0 && $counted == 0}] $text
}

# clock arrival at every register and SRAM of the clock
# Each arrival is taken midway between the early and the late one, as the sign-off
# measures clock arrival, so the 5% derates do not widen the spread. The spread of the
# late arrivals alone is shown beside it.
proc arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq "" || abs($early) > 1e29 || abs($late) > 1e29} {
        return {}
    }
    return [list [expr {($early + $late) / 2}] $late]
}
set arrivals {}
set missing {}
set sram_pins 0
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set times [arrival $pin $edge]
        if {![llength $times]} {
            lappend missing [get_full_name $pin]
            continue
        }
        set sram [string match fakeram* [get_property [get_property $pin instance] ref_name]]
        incr sram_pins $sram
        dict set arrivals [get_full_name $pin] [list [level [get_full_name $pin]] [lindex $times 0] $sram [lindex $times 1]]
    }
}
set spread {}
set empty {}
puts $report [format "\n%s arrival by level (ps): midway between early and late, then late alone" $clock]
foreach name [concat top $partitions] {
    set records [lmap {pin record} $arrivals { if {[lindex $record 0] ne $name} continue; set record }]
    if {![llength $records]} {
        lappend empty $name
        continue
    }
    set line [format "%-10s %6d pins" $name [llength $records]]
    foreach {kind index} {midway 1 late 3} {
        set times [lmap record $records { lindex $record $index }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        if {[dict exists $spread $kind]} {
            lassign [dict get $spread $kind] first last
            set low [expr {min($first, $low)}]
            set high [expr {max($last, $high)}]
        }
        dict set spread $kind [list $low $high]
        append line [format "  %8.1f to %8.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts $report $line
}
set limit $::env(FLAT_SKEW_LIMIT_PS)
if {[llength $missing] || [llength $empty] || ![dict size $spread]} {
    check skew 0 [format "%d clock pins of %s without arrival, no clock pin in {%s}" [llength $missing] $clock $empty]
} else {
    lassign [dict get $spread midway] first last
    lassign [dict get $spread late] late_first late_last
    set skew [expr {$last - $first}]
    check skew [expr {$skew <= $limit}] \
        [format "%.1f ps from %.1f to %.1f ps over %d clock pins of %s (%d SRAM), late arrivals alone %.1f ps, limit %s ps" \
        $skew $first $last [dict size $arrivals] $clock $sram_pins [expr {$late_last - $late_first}] $limit]
}

# forwarded clock phase
# The offset d is the mean register arrival less the arrival at core_clk_out. It is
# taken over every core_clk register and over the partitions' packet port registers
# alone, and both must hold the limit.
proc mean {records} {
    set times [lmap record [dict values $records] { lindex $record 1 }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
if {$mode eq "func"} {
    set registers [dict filter $arrivals script {pin record} { expr {![lindex $record 2]} }]
    set port_pins {}
    foreach partition $partitions {
        set inputs [get_nets [lmap port {in_valid in_sop in_eop in_empty[*] in_data[*] in_meta[*]} { string cat $partition/ $port }]]
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            lappend port_pins {*}[get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
        }
        set outputs [get_nets [lmap port {out_valid out_sop out_eop out_err out_empty[*] out_data[*] out_meta[*]} { string cat $partition/ $port }]]
        lappend port_pins {*}[get_fanin -to $outputs -startpoints_only]
    }
    set port_registers {}
    foreach pin $port_pins {
        set name [get_full_name $pin]
        if {[dict exists $registers $name]} {
            dict set port_registers $name [dict get $registers $name]
        }
    }
    set edge [lindex [arrival [get_ports core_clk_out] rise] 0]
    set limit $::env(FLAT_PHASE_LIMIT_PS)
    if {$edge eq "" || ![dict size $registers] || ![dict size $port_registers]} {
        check clock_out_phase 0 "no clock arrival at core_clk_out or no register to compare with"
    } else {
        set offset [expr {[mean $registers] - $edge}]
        set port_offset [expr {[mean $port_registers] - $edge}]
        check clock_out_phase [expr {abs($offset) <= $limit && abs($port_offset) <= $limit}] \
            [format "d %+.1f ps against the mean of %d core_clk registers, %+.1f ps against the mean of %d packet port registers, core_clk_out at %.1f ps, limit %s ps" \
            $offset [dict size $registers] $port_offset [dict size $port_registers] $edge $limit]
    }
}

close $report
set stream [open $::env(FLAT_CHECKS) w]
puts $stream [join $results \n]
close $stream
