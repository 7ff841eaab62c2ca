source flow/common/views.tcl

# one corner and one mode a session
set corner $::env(VIEW_CORNER)
foreach lib [concat [dict get $cell_libs $corner] $macro_libs $::env(VIEW_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

# sign-off constraints as they stand, with the budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(SIGNOFF_SDC)
set_propagated_clock [all_clocks]

set helper /opt/signoff/sdc.tcl
set script flow/oam_pipe/handoff_sdc.tcl
set object_queries {all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks
    get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports}

proc number {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    set text [format %.4f $value]
    set text [string trimright [string trimright $text 0] .]
    return [expr {$text eq "-0" ? 0 : $text}]
}

proc word {value} {
    if {[regexp {^\[.*\]$} $value]} {
        return $value
    }
    if {[string is double -strict $value]} {
        return [number $value]
    }
    if {$value ne "" && ![regexp {[\s\[\]$\\;"{}]} $value]} {
        return $value
    }
    return "{$value}"
}

# reference register of a clock's budgets
# The helper counts port budgets from the clock arrival at the register nearest the mean.
# Its early and late arrival at this corner are the figures that the plain file carries.
set figures {}
proc figure {clock} {
    if {[dict exists $::figures $clock]} {
        return [dict get $::figures $clock]
    }
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "$clock: no reference register, so no clock tree to count the budgets from"
    }
    set pin [lindex $words 3]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $rise}]
    set late [expr {[get_property $pin arrival_max_rise] - $rise}]
    set mean [mean_clock_arrival $clock]
    set record [dict create pin [get_full_name $pin] early $early late $late mean $mean]
    dict set ::figures $clock $record
    return $record
}

# each command of the constraints is evaluated in a child interpreter, in which the
# commands of the timer write themselves out with their arguments substituted
set plain {}
set interface {}
set dropped 0

proc at_mean_words {clock} {
    set record [figure $clock]
    lappend ::comments [format "# %s counts from %s, the register nearest its mean arrival (%.3f ps at %s):" \
        $clock [dict get $record pin] [dict get $record mean] $::corner]
    lappend ::comments [format "# %.3f ps early and %.3f ps late. Each -min adds or takes off the early one, each -max the late one." \
        [dict get $record early] [dict get $record late]]
    return [list -mean_arrival $clock]
}

proc mean_number {clock {corner ""}} {
    return [dict get [figure $clock] mean]
}

# A reference pin gives an output delay the late arrival for -max and the early one for
# -min, as it does an input delay, so both take the same figure off or add it.
proc port_delay {command words} {
    set flags {}
    set sides {}
    set positional {}
    set clock ""
    for {set index 0} {$index < [llength $words]} {incr index} {
        set item [lindex $words $index]
        switch -- $item {
            -mean_arrival {
                set clock [lindex $words [incr index]]
            }
            -max - -min {
                lappend sides [string range $item 1 end]
            }
            -clock - -reference_pin {
                error "$command: -mean_arrival together with $item"
            }
            -clock_fall - -level_sensitive {
                error "$command: $item on a budget from the mean arrival"
            }
            -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {
                lappend flags $item
            }
            default {
                lappend positional $item
            }
        }
    }
    if {[llength $positional] != 2} {
        error "$command: expected a delay and the ports in '$words'"
    }
    lassign $positional delay objects
    if {![llength $sides]} {
        set sides {max min}
    }
    set record [figure $clock]
    set lines {}
    foreach side $sides {
        set latency [dict get $record [dict get {max late min early} $side]]
        set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
        lappend lines [join [list $command -clock $clock {*}$flags -$side [format %.3f $value] [word $objects]]]
    }
    return $lines
}

proc command {name args} {
    if {$name in $::object_queries} {
        return "\[[join [list $name {*}[lmap item $args { word $item }]]]\]"
    }
    if {$name eq "source"} {
        if {$args eq [list $::helper]} {
            return
        }
        error "source $args: only the sign-off helper may be sourced, and it is left out"
    }
    if {![regexp {^(set|create|group|current|remove|reset)_} $name]} {
        error "$name: not a constraint command"
    }
    if {$name in {set_input_delay set_output_delay} && "-mean_arrival" in $args} {
        lappend ::statements [port_delay $name $args] ""
        incr ::dropped
        return
    }
    set line [join [list $name {*}[lmap item $args { word $item }]]]
    lappend ::statements [list $line] $line
}

interp create child
child eval { rename source {} }
interp alias child unknown {} command
interp alias child at_mean_arrival {} at_mean_words
interp alias child mean_clock_arrival {} mean_number

# Paragraphs follow the blank lines of the source. A paragraph whose commands all count
# from the mean arrival stays out of the interface file, comments and all.
proc paragraph {lines} {
    set plain_lines {}
    set interface_lines {}
    set kept 0
    set commands 0
    set chunk ""
    foreach line $lines {
        append chunk $line \n
        if {![info complete $chunk]} {
            continue
        }
        set text [string trim $chunk]
        set chunk ""
        if {[string match #* $text]} {
            lappend plain_lines $text
            lappend interface_lines $text
            continue
        }
        set ::comments {}
        set ::statements {}
        if {[catch { child eval $text } message]} {
            error "$::env(SIGNOFF_SDC): $message\n  in: $text"
        }
        lappend plain_lines {*}$::comments
        foreach {plain_line interface_line} $::statements {
            incr commands
            lappend plain_lines {*}$plain_line
            if {$interface_line ne ""} {
                lappend interface_lines $interface_line
                incr kept
            }
        }
    }
    if {[string trim $chunk] ne ""} {
        error "$::env(SIGNOFF_SDC): unfinished command at the end of a paragraph"
    }
    if {[llength $plain_lines]} {
        lappend ::plain {*}$plain_lines ""
    }
    if {[llength $interface_lines] && ($kept || !$commands)} {
        lappend ::interface {*}$interface_lines ""
    }
}

set stream [open $::env(SIGNOFF_SDC)]
set text [read $stream]
close $stream
set lines {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
        if {[llength $lines]} {
            paragraph $lines
        }
        set lines {}
    } else {
        lappend lines $line
    }
}
if {[llength $lines]} {
    paragraph $lines
}
if {!$dropped} {
    error "$::env(SIGNOFF_SDC): no budget counts from the mean arrival, so this is no sign-off constraint file"
}

# The figures are arrivals of the built tree, so the clocks must be propagated.
foreach list {plain interface} {
    lappend $list "# clock trees" "set_propagated_clock \[all_clocks\]"
}

# plain file of this corner
set stream [open $::env(VIEW_SDC) w]
puts $stream "# generated by $script from $::env(SIGNOFF_SDC) and the routed $::env(VIEW_TOP) at $corner, not to be edited"
puts $stream "# Port budgets count from the mean clock arrival at the registers, which moves with the corner, so each"
puts $stream "# corner has its own file. Its figures are the clock arrivals of the routed tree with extracted parasitics."
puts $stream ""
puts $stream [join $plain \n]
close $stream

if {[info exists ::env(VIEW_INTERFACE_SDC)]} {
    set stream [open $::env(VIEW_INTERFACE_SDC) w]
    puts $stream "# generated by $script from $::env(SIGNOFF_SDC), not to be edited"
    puts $stream "# The packet ports are timed against core_clk_out at its pin alone. The budgets that count from the"
    puts $stream "# mean clock arrival, which moves with the corner, are in the functional file of each corner."
    puts $stream ""
    puts $stream [join $interface \n]
    close $stream
}

# port slacks under the sign-off constraints, which the check of the plain file must meet
proc slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e29} {
        return none
    }
    return [format %.3f $value]
}
set stream [open $::env(VIEW_SLACKS) w]
dict for {clock record} $figures {
    puts $stream [format "clock %s %s early %.3f late %.3f mean %.3f" $clock [dict get $record pin] \
        [dict get $record early] [dict get $record late] [dict get $record mean]]
}
set lines [lmap port [get_ports *] { string cat "port " [get_full_name $port] " " [slack $port max] " " [slack $port min] }]
puts $stream [join [lsort -dictionary $lines] \n]
close $stream
puts "wrote $::env(VIEW_SDC) with [llength [dict keys $figures]] clock figures and $dropped budgets from the mean arrival"
