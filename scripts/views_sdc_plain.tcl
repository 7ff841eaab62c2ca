set standard {
    all_clocks all_inputs all_outputs all_registers current_design current_instance get_cells get_clocks
    get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay
    set_max_time_borrow set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
    set_propagated_clock
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc
    set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
    set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance set_timing_derate
    set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group
    create_voltage_area set_level_shifter_strategy set_level_shifter_threshold set_max_dynamic_power
    set_max_leakage_power
    set_hierarchy_separator set_units sdc_version
}
set tcl_commands {set expr list}

lassign $argv folder
set folder [file normalize $folder]
set files [lrange $argv 1 end]

proc inside {path} {
    set path [file normalize $path]
    return [expr {[string first $::folder/ $path] == 0}]
}

# A word that names a file: an absolute or relative path, or a home folder.
proc path_like {word} {
    return [regexp {^(/|~|\./|\.\./)} $word]
}

proc fault {text} {
    lappend ::faults "line $::line: $text"
}

proc call {name args} {
    foreach word $args {
        if {[path_like $word] && ![inside $word]} {
            fault "$name names $word, outside the hand-off"
        }
    }
    incr ::commands
    return "<$name>"
}

proc include {args} {
    if {[llength $args] != 1} {
        fault "source with options: $args"
        return
    }
    set path [lindex $args 0]
    if {[file pathtype $path] eq "relative"} {
        set path [file join [file dirname $::current] $path]
    }
    if {![inside $path]} {
        fault "sources $path, outside the hand-off"
        return
    }
    if {![file readable $path]} {
        fault "sources $path, which is missing"
        return
    }
    set outer $::current
    set outer_line $::line
    read_constraints $path
    set ::current $outer
    set ::line $outer_line
}

# A fresh interpreter holds only the standard's commands, so any other stops there.
proc read_constraints {file} {
    set ::current [file normalize $file]
    set checker [interp create -safe]
    foreach name [$checker eval { info commands }] {
        if {$name ni $::tcl_commands && $name ne "rename"} {
            $checker eval [list rename $name {}]
        }
    }
    $checker eval { rename rename {} }
    foreach name $::standard {
        interp alias $checker $name {} call $name
    }
    interp alias $checker source {} include
    set stream [open $file]
    set text [read $stream]
    close $stream
    set chunk ""
    set first 0
    set number 0
    foreach text_line [split $text \n] {
        incr number
        if {$chunk eq ""} {
            set first $number
        }
        append chunk $text_line \n
        if {![info complete $chunk]} {
            continue
        }
        set command [string trim $chunk]
        set chunk ""
        if {$command eq "" || [string match #* $command]} {
            continue
        }
        set ::line $first
        if {[catch { $checker eval $command } message]} {
            fault $message
        }
    }
    if {[string trim $chunk] ne ""} {
        set ::line $first
        fault "unfinished command"
    }
    interp delete $checker
}

set failed 0
foreach file $files {
    set faults {}
    set commands 0
    set line 0
    if {![file readable $file] || [file size $file] == 0} {
        puts "check sdc $file: FAIL missing or empty"
        set failed 1
        continue
    }
    if {![inside $file]} {
        puts "check sdc $file: FAIL not in the hand-off folder $folder"
        set failed 1
        continue
    }
    read_constraints $file
    if {[llength $faults]} {
        puts "check sdc $file: FAIL [llength $faults] faults, first [join [lrange $faults 0 2] {; }]"
        set failed 1
    } elseif {!$commands} {
        puts "check sdc $file: FAIL no constraint command"
        set failed 1
    } else {
        puts "check sdc $file: PASS $commands commands of the SDC standard, nothing outside the hand-off"
    }
}
exit $failed
