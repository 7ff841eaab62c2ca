source flow/common/views.tcl

set corner $::env(VIEW_CORNER)
set relation $::env(VIEW_RELATION)
set partitions {u_pipe_w2 u_pipe_w1 u_pipe_e1 u_pipe_e2}

foreach name {VIEW_TOP_NETLIST VIEW_PIPE_NETLIST VIEW_TOP_SPEF VIEW_PIPE_SPEF VIEW_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        error "$name: $::env($name) is missing or empty"
    }
}

# both levels flat, the partition's parasitics once for each instance
foreach lib [concat [dict get $cell_libs $corner] $macro_libs $::env(VIEW_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_PIPE_NETLIST)
read_verilog $::env(VIEW_TOP_NETLIST)
if {![link_design -no_black_boxes oam_stamper]} {
    error "link: a cell of either netlist has no Liberty view"
}
read_spef $::env(VIEW_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(VIEW_PIPE_SPEF)
}
read_sdc $::env(VIEW_SDC)

# worst packet port path of one relation, launched or captured by its clock
# The timer gives back the pessimism of a clock path that launch and capture share, so
# that figure is read from the report of the same path.
set packet_in [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set packet_out [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]
proc worst {side ports clock} {
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set selection [list -from [get_clocks $clock] -through $ports]
    } else {
        set selection [list -through $ports -to [get_clocks $clock]]
    }
    with_output_to_variable text { report_checks {*}$selection -path_delay $side -format full_clock_expanded }
    if {![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return {none 0}
    }
    set pessimism 0.0
    regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> pessimism
    return [list $slack $pessimism]
}
set worst [dict create \
    input_setup [worst max $packet_in $relation] input_hold [worst min $packet_in $relation] \
    output_setup [worst max $packet_out $relation] output_hold [worst min $packet_out $relation]]

# The timer takes a port's arrival from its pin.
set edge [get_ports core_clk_out]
if {[info commands sta::get_port_pin] ne ""} {
    set edge [sta::get_port_pin $edge]
}
set clock_out [dict create early [get_property $edge arrival_min_rise] late [get_property $edge arrival_max_rise]]

# packet ports without a setup or a hold check
set open {}
foreach port [concat $packet_in $packet_out] {
    foreach side {max min} {
        set value [get_property $port slack_$side]
        if {![string is double -strict $value] || abs($value) > 1e29} {
            lappend open [get_full_name $port]
            break
        }
    }
}

set stream [open $::env(VIEW_RESULT) w]
puts $stream [list relation $relation worst $worst core_clk_out $clock_out open [llength $open] \
    ports [expr {[llength $packet_in] + [llength $packet_out]}]]
close $stream
puts "$relation at $corner: $worst, core_clk_out $clock_out, [llength $open] packet ports open"

# Against the sign-off relation the interface differs only in its reference. Each side's
# slack moves by the phase of core_clk_out against the reference register, at the early
# or late arrival that the check takes, by the pessimism of the clock path that
# core_clk_out shares with the registers, and by the budget that the interface windows
# give to the phase, which must be the same on every side.
if {[info exists ::env(VIEW_SIGNOFF_RESULT)]} {
    set stream [open $::env(VIEW_SIGNOFF_RESULT)]
    set signoff [dict get [read $stream] worst]
    close $stream

    set stream [open $::env(VIEW_FIGURES)]
    set reference {}
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "clock" && [lindex $line 1] eq "core_clk"} {
            set reference [dict create early [lindex $line 4] late [lindex $line 6]]
        }
    }
    close $stream
    if {![dict size $reference]} {
        error "$::env(VIEW_FIGURES): no figure of core_clk"
    }

    set results {}
    proc check {name pass text} {
        set line [format "check interface/%s/%s: %s %s" $name $::corner [expr {$pass ? "PASS" : "FAIL"}] $text]
        puts $line
        lappend ::results $line
    }
    set early [dict get $reference early]
    set late [dict get $reference late]
    set out_early [dict get $clock_out early]
    set out_late [dict get $clock_out late]
    set phase [dict create \
        input_setup [expr {$late - $out_late}] input_hold [expr {$out_early - $early}] \
        output_setup [expr {$out_early - $late}] output_hold [expr {$early - $out_late}]]
    set given $::env(VIEW_PHASE_BUDGET_PS)
    foreach side {input_setup input_hold output_setup output_hold} {
        lassign [dict get $signoff $side] before before_pessimism
        lassign [dict get $worst $side] after after_pessimism
        if {$before eq "none" || $after eq "none"} {
            check $side 0 "no path in one of the relations: $before ps against the mean, $after ps against core_clk_out"
            continue
        }
        set moved [expr {$after - $before}]
        set shared [expr {abs($after_pessimism) - abs($before_pessimism)}]
        set budget [expr {$moved - [dict get $phase $side] - $shared}]
        check $side [expr {$after >= 0 && abs($budget - $given) <= 0.5}] \
            [format "worst slack %.1f ps from the mean arrival, %.1f ps against core_clk_out: %+.1f ps, of which %+.1f ps phase, %+.1f ps shared clock path and %+.1f ps budget (%s ps given)" \
            $before $after $moved [dict get $phase $side] $shared $budget $given]
    }
    check timed [expr {![llength $open]}] \
        [format "%d of %d packet ports without setup and hold against core_clk_out%s" [llength $open] \
        [expr {[llength $packet_in] + [llength $packet_out]}] [expr {[llength $open] ? " (first: [lindex $open 0])" : ""}]]
    set offset [expr {($early + $late - $out_early - $out_late) / 2}]
    set limit $::env(VIEW_PHASE_LIMIT_PS)
    check phase [expr {abs($offset) <= $limit}] \
        [format "reference register %.1f ps, core_clk_out %.1f ps, midway between early and late: d %+.1f ps, limit %s ps" \
        [expr {($early + $late) / 2}] [expr {($out_early + $out_late) / 2}] $offset $limit]

    set stream [open $::env(VIEW_CHECKS) w]
    puts $stream [join $results \n]
    close $stream
}
