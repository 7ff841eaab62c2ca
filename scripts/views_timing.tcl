source flow/common/views.tcl

set corner $::env(VIEW_CORNER)
set label $::env(VIEW_LABEL)
set results {}
proc check {name pass text} {
    set line [format "check %s %s: %s %s" $name $::label [expr {$pass ? "PASS" : "FAIL"}] $text]
    puts $line
    lappend ::results $line
}

# Warnings of the timer while a command runs, and its error if it stops. The capture
# swallows an error and returns its message, so the command marks its own end.
proc warnings_of {script} {
    set ::finished 0
    set result [uplevel 1 [list with_output_to_variable ::captured "$script\nset ::finished 1"]]
    set found [lsearch -all -inline -regexp [split $::captured \n] {^Warning}]
    return [list $found [expr {$::finished ? "" : "stopped: $result"}]]
}

foreach name {VIEW_NETLIST VIEW_SPEF VIEW_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        error "$name: $::env($name) is missing or empty"
    }
}

# libraries of one corner, the level's netlist and its parasitics
foreach lib [concat [dict get $cell_libs $corner] $macro_libs $::env(VIEW_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
if {![link_design $::env(VIEW_TOP)]} {
    error "link: $::env(VIEW_NETLIST) does not link against the Liberty views"
}

lassign [warnings_of { read_spef $::env(VIEW_SPEF) }] found failure
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially} $line -> partial]} {
        set section partial
    } elseif {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unannotated
        }
    }
}
check spef [expr {$failure eq "" && ![llength $found] && !$unannotated && !$partial}] \
    [format "%s: %d warnings, %d loaded nets unannotated, %d in part%s" [file tail $::env(VIEW_SPEF)] \
    [llength $found] $unannotated $partial [expr {[llength $found] ? " (first: [lindex $found 0])" : $failure}]]

# constraints as the hand-off gives them
# A name that matches nothing fails. Other warnings are shown, since the same constraint
# can mean less in one timer than in another.
lassign [warnings_of { read_sdc $::env(VIEW_SDC) }] found failure
set unmatched [lsearch -all -inline -regexp $found {not found|no valid objects|matches nothing|matched no}]
foreach warning $found {
    if {$warning ni $unmatched} {
        puts "note $label: $warning"
    }
}
check names [expr {$failure eq "" && ![llength $unmatched]}] \
    [format "%s: %d names that match nothing, %d other warnings%s" [file tail $::env(VIEW_SDC)] \
    [llength $unmatched] [expr {[llength $found] - [llength $unmatched]}] \
    [expr {$failure ne "" ? ", $failure" : [llength $unmatched] ? " (first: [lindex $unmatched 0])" : ""}]]
if {![llength [all_clocks]] || ![get_property [lindex [all_clocks] 0] is_propagated]} {
    check names 0 "[file tail $::env(VIEW_SDC)] leaves its clocks ideal, which its figures do not allow"
}

# port slacks
proc slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e29} {
        return none
    }
    return [format %.3f $value]
}
set slacks {}
foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list [slack $port max] [slack $port min]]
}

# Ports that must be timed in this file.
if {[info exists ::env(VIEW_TIMED_PORTS)]} {
    set open {}
    set worst {max 1e30 min 1e30}
    foreach port [get_ports $::env(VIEW_TIMED_PORTS)] {
        lassign [dict get $slacks [get_full_name $port]] setup hold
        if {$setup eq "none" || $hold eq "none"} {
            lappend open [get_full_name $port]
            continue
        }
        dict set worst max [expr {min([dict get $worst max], $setup)}]
        dict set worst min [expr {min([dict get $worst min], $hold)}]
    }
    set count [llength [get_ports $::env(VIEW_TIMED_PORTS)]]
    check timed [expr {$count && ![llength $open]}] \
        [format "%d of %d ports without setup and hold%s, worst setup %.1f ps, hold %.1f ps" [llength $open] $count \
        [expr {[llength $open] ? " (first: [lindex $open 0])" : ""}] [dict get $worst max] [dict get $worst min]]
}

# The plain file must time every port as the sign-off constraints do with the helper.
if {[info exists ::env(VIEW_SLACKS)]} {
    set reference {}
    set stream [open $::env(VIEW_SLACKS)]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "port"} {
            dict set reference [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $stream
    set tolerance 0.01
    set differ {}
    set largest 0.0
    set compared 0
    dict for {port pair} $reference {
        if {![dict exists $slacks $port]} {
            lappend differ "$port missing"
            continue
        }
        foreach side {0 1} {
            set want [lindex $pair $side]
            set have [lindex [dict get $slacks $port] $side]
            if {$want eq "none" || $have eq "none"} {
                if {$want ne $have} {
                    lappend differ "$port [lindex {setup hold} $side] $have against $want"
                }
                continue
            }
            incr compared
            set gap [expr {abs($have - $want)}]
            set largest [expr {max($largest, $gap)}]
            if {$gap > $tolerance} {
                lappend differ "$port [lindex {setup hold} $side] $have against $want"
            }
        }
    }
    set extra [llength [lmap port [dict keys $slacks] { if {[dict exists $reference $port]} continue; set port }]]
    check slacks [expr {[dict size $reference] && ![llength $differ] && !$extra}] \
        [format "%d port slacks against the sign-off constraints, largest difference %.3f ps, %d differ, %d ports unknown there%s" \
        $compared $largest [llength $differ] $extra [expr {[llength $differ] ? " (first: [lindex $differ 0])" : ""}]]
}

set stream [open $::env(VIEW_CHECKS) w]
puts $stream [join $results \n]
close $stream
