source flow/common/views.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clock [dict get {func core_clk shift scan_clk} $mode]
set partitions {u_pipe_w2 u_pipe_w1 u_pipe_e1 u_pipe_e2}

foreach name {FLAT_TOP_NETLIST FLAT_PIPE_NETLIST FLAT_TOP_SPEF FLAT_PIPE_SPEF FLAT_PLL_LIB FLAT_SDC FLAT_PIPE_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: cannot read $::env($name)"
    }
}
if {![string is double -strict $::env(FLAT_OFFSET_BUDGET_PS)]} {
    error "FLAT_OFFSET_BUDGET_PS: '$::env(FLAT_OFFSET_BUDGET_PS)' is no number"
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
    dict set tally $name {max 1e30 min 1e30 max_count 0 min_count 0 endpoints 0 timed 0 max_pin "" min_pin ""}
}
# Unloaded cell outputs count as endpoints to the timer but carry no check.
foreach pin [sta::endpoints] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        continue
    }
    set name [level [get_full_name $pin]]
    dict with tally $name {
        incr endpoints
        if {[get_property $pin slack_max] < 1e29} {
            incr timed
        }
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {$slack < 1e29} {
                if {$slack < [set $side]} {
                    set $side $slack
                    set ${side}_pin $pin
                }
                if {$slack < 0} {
                    incr ${side}_count
                }
            }
        }
    }
}

# registers by level, and those without a timed check at any input
source flow/common/registers.tcl
foreach name [dict keys $tally] {
    dict set tally $name registers 0
}
set untimed {}
dict for {name timed} [register_timing] {
    set place [level $name]
    dict set tally $place registers [expr {[dict get $tally $place registers] + 1}]
    if {!$timed} {
        lappend untimed $name
    }
}

puts $report [format "%-10s %10s %10s %10s %12s %12s %10s %10s" level registers endpoints timed "setup (ps)" "hold (ps)" "setup viol" "hold viol"]
dict for {name figures} $tally {
    dict with figures {
        puts $report [format "%-10s %10d %10d %10d %12.1f %12.1f %10d %10d" $name $registers $endpoints $timed $max $min $max_count $min_count]
    }
}
foreach name [lrange $untimed 0 19] {
    puts $report "register without a timed check: $name"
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

set short {}
dict for {name figures} $tally {
    if {[dict get $figures timed] < [dict get $figures registers]} {
        lappend short $name
    }
}
set counts [join [lmap {name figures} $tally { format "%s %d and %d" $name [dict get $figures timed] [dict get $figures registers] }] ", "]
check registers [expr {![llength $untimed] && ![llength $short]}] \
    [format "%d registers without a timed check (first: %s); timed endpoints and registers by place: %s" \
    [llength $untimed] [expr {[llength $untimed] ? [lindex $untimed 0] : "none"}] $counts]

# worst paths of each place
# A path belongs to the place of its endpoint, so a path from the spine into a partition
# counts for that partition, and one from a partition to a top port counts for the spine.
foreach name [concat $partitions top] {
    set place [expr {$name eq "top" ? "spine" : $name}]
    set pass [expr {[dict get $tally $name endpoints] > 0}]
    set parts {}
    foreach {side label} {max setup min hold} {
        set pin [dict get $tally $name ${side}_pin]
        if {$pin eq ""} {
            set pass 0
            lappend parts "$label none"
            continue
        }
        set slack [dict get $tally $name $side]
        set count [dict get $tally $name ${side}_count]
        set ends [find_timing_paths -path_delay $side -to $pin]
        set start [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] startpoint]] : "none"}]
        if {$slack < 0 || $count || $start eq "none"} {
            set pass 0
        }
        lappend parts [format "%s %+.1f ps (%d violating, %s -> %s)" $label $slack $count $start [get_full_name $pin]]
    }
    check place_$place $pass [format "%d endpoints, %s" [dict get $tally $name endpoints] [join $parts ", "]]
}

# clock arrival at every register and SRAM of the clock
# Each arrival is taken midway between the early and the late one, as the sign-off
# measures clock arrival, so the 5% derates do not widen the spread. The spread of the
# late arrivals alone is shown beside it. An arrival counts from its own edge of the
# clock, since the scan lockup latches open on the falling one.
set edge_times [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]
proc arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq "" || abs($early) > 1e29 || abs($late) > 1e29} {
        return {}
    }
    set start [lindex $::edge_times [expr {$edge eq "rise" ? 0 : 1}]]
    return [list [expr {($early + $late) / 2 - $start}] [expr {$late - $start}]]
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

# mean clock arrival of each place
# As in the helper that the partition's constraints take their port budgets from, the mean
# is over the rising-edge registers, without the SRAMs and without cells that drive a clock.
set place_times {}
foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
        continue
    }
    set times [arrival $pin rise]
    if {[llength $times]} {
        dict lappend place_times [level [get_full_name $pin]] [lindex $times 0]
    }
}
set place_means {}
dict for {name times} $place_times {
    dict set place_means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# clock offset between the levels
# The partition's port budgets allow for the spine registers to sit up to the budget
# before or after the partition's own registers.
set budget $::env(FLAT_OFFSET_BUDGET_PS)
puts $report [format "\n%s mean arrival by place (ps), rising-edge registers without SRAMs" $clock]
dict for {name mean} $place_means {
    puts $report [format "%-10s %6d registers %8.1f" $name [llength [dict get $place_times $name]] $mean]
}
foreach partition $partitions {
    if {![dict exists $place_means top] || ![dict exists $place_means $partition]} {
        check offset_$partition 0 "no register of $clock with a clock arrival in the spine or in $partition"
        continue
    }
    set offset [expr {[dict get $place_means top] - [dict get $place_means $partition]}]
    check offset_$partition [expr {abs($offset) <= $budget}] \
        [format "spine registers %+.1f ps from the partition's, means %.1f and %.1f ps over %d and %d registers, budget %s ps" \
        $offset [dict get $place_means top] [dict get $place_means $partition] \
        [llength [dict get $place_times top]] [llength [dict get $place_times $partition]] $budget]
}

# minimum port delays of the partition's own constraints
# The file runs in a child interpreter that knows only the commands below, so a command
# that this reading cannot follow stops the run. Each delay is kept with its port
# patterns, and a later one replaces an earlier one unless it adds to it.
proc sdc_delay {direction args} {
    set sides {}
    set add 0
    set clock ""
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin { incr index }
            -min { lappend sides min }
            -max { lappend sides max }
            -add_delay { set add 1 }
            -rise - -fall { error "partition constraints: a delay on $word edges alone, which this reading does not follow" }
            default { lappend words $word }
        }
    }
    if {[llength $words] != 2} {
        error "partition constraints: set_${direction}_delay $args"
    }
    lassign $words delay patterns
    if {$clock ne $::clock} {
        error "partition constraints: a $direction delay on '$clock', not on $::clock"
    }
    foreach pattern $patterns {
        if {![string match port:* $pattern]} {
            error "partition constraints: a $direction delay on '$pattern' in place of get_ports"
        }
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    lappend ::sdc_delays [list $direction $sides $add $delay [lmap pattern $patterns { string range $pattern 5 end }]]
}
proc sdc_source {file} {
    if {$file eq "/opt/signoff/sdc.tcl"} {
        return
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    $::sdc_reader eval $text
}
set sdc_delays {}
set sdc_reader [interp create -safe]
foreach command {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load get_clocks get_lib_cells} {
    $sdc_reader alias $command list
}
$sdc_reader alias all_inputs list all_inputs
$sdc_reader alias all_outputs list all_outputs
$sdc_reader alias get_ports apply {{patterns} { lmap pattern $patterns { string cat port: $pattern } }}
$sdc_reader alias at_mean_arrival apply {{name} { list -clock $name }}
$sdc_reader alias set_input_delay sdc_delay input
$sdc_reader alias set_output_delay sdc_delay output
$sdc_reader alias source sdc_source
sdc_source $::env(FLAT_PIPE_SDC)
interp delete $sdc_reader

# the minimum delay that the partition's constraints give one port bit, or none
proc sdc_minimum {direction bit} {
    set base [regsub {\[\d+\]$} $bit ""]
    set delays {}
    foreach record $::sdc_delays {
        lassign $record kind sides add delay patterns
        if {$kind ne $direction || "min" ni $sides} {
            continue
        }
        foreach pattern $patterns {
            set glob [string map {[ \\[ ] \\]} $pattern]
            if {[string match $glob $bit] || [string match $glob $base]} {
                set delays [expr {$add ? [concat $delays $delay] : [list $delay]}]
                break
            }
        }
    }
    expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : ""}
}

# arrivals at the partition pins
# Each pin is one node of a net that runs from a driver on one side of the boundary to
# loads on the other. The earliest arrival is read at the driver and the latest at the
# loads across the boundary, so the two bound the arrival at the pin itself. For an
# output the latest hold and the earliest setup requirement follow from the slack at
# those loads. All are counted from the mean clock arrival of the pin's partition.
set port_groups {
    packet_in input {in_valid in_sop in_eop in_empty[*] in_data[*] in_meta[*]}
    time input {time_sec[*] time_ns[*]}
    bus_in input {bus_req bus_we bus_addr[*] bus_wdata[*]}
    reset input {rst_n}
    scan_in input {scan_en scan_in[*]}
    packet_out output {out_valid out_sop out_eop out_err out_empty[*] out_data[*] out_meta[*]}
    bus_out output {bus_ack bus_rdata[*]}
    scan_out output {scan_out[*]}
}
proc port_group {port} {
    foreach {group direction patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                return [list $group $direction]
            }
        }
    }
    error "partition pin $port is in no port group"
}
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e29}
}
# leaf pins and top ports of the whole net through a partition pin
proc flat_net {pin} {
    set outer [get_nets -of_objects $pin]
    if {[llength $outer] != 1} {
        error "[get_full_name $pin] has no single net outside its partition"
    }
    set members [get_ports -quiet -of_objects $outer]
    foreach member [get_pins -of_objects $outer] {
        if {![get_property $member is_hierarchical]} {
            lappend members $member
            continue
        }
        set inner [get_nets -quiet [get_full_name $member]]
        if {[llength $inner] != 1} {
            error "[get_full_name $member] has no single net inside its partition"
        }
        foreach leaf [get_pins -of_objects $inner] {
            if {![get_property $leaf is_hierarchical]} {
                lappend members $leaf
            }
        }
    }
    return $members
}
proc is_driver {member} {
    expr {[get_property $member is_port] ? [get_property $member direction] eq "input" : [get_property $member direction] eq "output"}
}

set port_figures {}
proc note {partition group name value} {
    dict lappend ::port_figures [list $partition $group $name] $value
}
proc noted {partition group name} {
    set key [list $partition $group $name]
    if {![dict exists $::port_figures $key]} {
        return {}
    }
    dict get $::port_figures $key
}
foreach partition $partitions {
    if {![dict exists $place_means $partition]} {
        continue
    }
    set mean [dict get $place_means $partition]
    foreach pin [get_pins $partition/*] {
        set port [string range [get_full_name $pin] [string length $partition/] end]
        if {$port eq "clk"} {
            continue
        }
        lassign [port_group $port] group direction
        set drivers {}
        set loads {}
        foreach member [flat_net $pin] {
            set inside [string match $partition/* [get_full_name $member]]
            if {[is_driver $member]} {
                lappend drivers $member
            } elseif {$inside == ($direction eq "input")} {
                lappend loads $member
            }
        }
        if {[llength $drivers] != 1} {
            error "$partition/$port: [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        note $partition $group bits $port
        set early {}
        foreach edge {rise fall} {
            set time [get_property $driver arrival_min_$edge]
            if {[finite $time]} {
                lappend early $time
            }
        }
        # A pin held constant in this mode has no arrival and nothing to check. Any other
        # pin without an arrival fails the check of its partition.
        if {![llength $early]} {
            set value [expr {[get_property $driver is_port] ? "X" : [sta::pin_sim_logic_value $driver]}]
            note $partition $group [expr {$value in {0 1} ? "constant" : "untimed"}] $port
            continue
        }
        set early [expr {[tcl::mathfunc::min {*}$early] - $mean}]
        note $partition $group early [list $early $port $driver]
        foreach load $loads {
            foreach edge {rise fall} {
                set late [get_property $load arrival_max_$edge]
                if {[finite $late]} {
                    note $partition $group late [list [expr {$late - $mean}] $port]
                }
                if {$direction ne "output"} {
                    continue
                }
                set hold [get_property $load slack_min_$edge]
                set time [get_property $driver arrival_min_$edge]
                if {[finite $hold] && [finite $time]} {
                    note $partition $group hold [list [expr {$time - $hold - $mean}] $port [get_full_name $load]]
                }
                set setup [get_property $load slack_max_$edge]
                set time [get_property $driver arrival_max_$edge]
                if {[finite $setup] && [finite $time]} {
                    note $partition $group setup [list [expr {$time + $setup - $mean}] $port [get_full_name $load]]
                }
            }
        }
    }
}

proc extreme {records pick} {
    lindex [lsort -real -index 0 [expr {$pick eq "min" ? "-increasing" : "-decreasing"}] $records] 0
}
set pin_margins {}
puts $report [format "\npartition pin arrivals from the partition's mean %s arrival (ps)" $clock]
puts $report [format "%-10s %-10s %5s %5s %5s %9s %9s %9s %9s %9s  %s" place group bits timed const min max "min delay" "hold req" "setup req" "fastest: pin, driver, startpoint"]
foreach partition $partitions {
    set failures {}
    set worst {}
    foreach {group direction patterns} $port_groups {
        set count [llength [noted $partition $group bits]]
        if {!$count} {
            lappend failures "$group has no pin"
            continue
        }
        set constant [llength [noted $partition $group constant]]
        set untimed [noted $partition $group untimed]
        set timed [llength [noted $partition $group early]]
        if {[llength $untimed]} {
            lappend failures "$group: [llength $untimed] pins without an arrival (first: [lindex $untimed 0])"
        }
        set columns {}
        foreach {name pick} {early min late max hold max setup min} {
            if {[llength [noted $partition $group $name]]} {
                lappend columns [format %9.1f [lindex [extreme [noted $partition $group $name] $pick] 0]]
            } else {
                lappend columns [format %9s -]
            }
        }
        set minimum -
        set source -
        if {$timed} {
            lassign [extreme [noted $partition $group early] min] early port driver
            # the path's first pin outside the clock network
            set path [sta::vertex_worst_arrival_path [lindex [$driver vertices] 0] min]
            set start none
            foreach step [lreverse [$path pins]] {
                if {![sta::is_clock $step]} {
                    set start [get_full_name $step]
                    break
                }
            }
            set source "$port, [get_full_name $driver], $start"
        }
        # inputs against the partition's minimum input delays
        if {$direction eq "input" && $timed} {
            set margins {}
            foreach record [noted $partition $group early] {
                lassign $record early port
                set delay [sdc_minimum input $port]
                if {$delay eq ""} {
                    lappend failures "$group: $port has no minimum input delay in $::env(FLAT_PIPE_SDC)"
                    break
                }
                lappend margins [list [expr {$early - $delay}] $early $delay $port]
                lappend ::pin_margins [format "%s %s %.2f" $partition $port [expr {$early - $delay}]]
            }
            if {[llength $margins] == $timed} {
                lassign [extreme $margins min] margin early delay port
                set minimum [format %.1f $delay]
                if {![llength $worst] || $margin < [lindex $worst 0]} {
                    set worst [list $margin $group $port $early $delay]
                }
                if {$margin < 0} {
                    lappend failures [format "%s: %s arrives at %+.1f ps, before its minimum input delay of %s ps" $group $port $early $delay]
                }
            }
        }
        puts $report [format "%-10s %-10s %5d %5d %5d %s %9s %s  %s" $partition $group $count $timed $constant \
            [join [lrange $columns 0 1]] $minimum [join [lrange $columns 2 3]] $source]
    }
    if {![llength $worst]} {
        lappend failures "no input pin with an arrival"
    }
    set text [expr {[llength $worst] ? [format "worst margin %+.1f ps at %s %s, arriving %+.1f ps against a minimum input delay of %s ps" {*}$worst] : ""}]
    if {[llength $failures]} {
        set text [string trimleft "$text; [join $failures {; }]" "; "]
    }
    check port_min_$partition [expr {![llength $failures]}] $text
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

# margin of every timed partition input pin, for the top's budget repair
if {[info exists ::env(FLAT_MARGINS)]} {
    set stream [open $::env(FLAT_MARGINS) w]
    puts $stream [join $pin_margins \n]
    close $stream
}

close $report
set stream [open $::env(FLAT_CHECKS) w]
puts $stream [join $results \n]
close $stream
