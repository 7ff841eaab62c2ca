source flow/common/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source flow/common/libraries.tcl
read_verilog $::env(PIPE_NETLIST)
link_design oam_pipe
read_sdc $::env(PIPE_SDC)

# outline
# The outline follows the placed area at 50% utilization: 115 x 230 um, snapped to 0.432 um
# in x (sites and the M1 to M6 tracks) and to rows in y. The core keeps a margin of four
# rows and twenty sites on every side for the edge pins.
set die_width [expr {round(115.0 / 0.432) * 0.432}]
set die_height [expr {round(230.0 / 0.27) * 0.27}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
source flow/common/layout.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# sram columns
# Two columns on the outer (west) edge, each a table way at the north end and two
# counter SRAMs below it. The SRAM pins are all on the abstract's west side, so every
# macro is placed MY to face them east. The channel between the columns keeps rows, so
# that the read, increment and write loop of the outer counters closes beside their
# pins instead of across the inner column.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set counters [macros_of fakeram_256x128]
set tables [macros_of fakeram7_256x34]
if {[llength $counters] != 4 || [llength $tables] != 2} {
    error "expected four fakeram_256x128 and two fakeram7_256x34, found [llength $counters] and [llength $tables]"
}

set db [ord::get_db]
set counter_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
set counter_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set table_height [expr {[[$db findMaster fakeram7_256x34] getHeight] / double($dbu)}]
set column_channel 14.58
# Abutted SRAMs leave a pin at the top row of one too close to the next, so each column keeps
# one row grid step between its macros.
set macro_gap 2.16
set column_height [expr {$table_height + 2 * $counter_height + 2 * $macro_gap}]
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
# The SRAM pins lie on M4 at 48 nm steps from the macro's edge, so the columns start on the
# 2.16 um grid of rows and M4 tracks, or the router finds no access to them.
set column_bottom [expr {round($column_bottom / 2.16) * 2.16}]
set column_lefts [list $core_left [expr {$core_left + $counter_width + $column_channel}]]

foreach column {0 1} {
    set x [lindex $column_lefts $column]
    set y $column_bottom
    foreach name [list [lindex $counters [expr {2 * $column + 1}]] [lindex $counters [expr {2 * $column}]]] {
        place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
        set y [expr {$y + $counter_height + $macro_gap}]
    }
    place_macro -macro_name [lindex $tables $column] -location [list $x $y] -orientation MY -exact
}
foreach name [concat $counters $tables] {
    [$block findInst $name] setPlacementStatus FIRM
}

# pins
# Packet data runs west to east from byte 0, so an input bit and its output bit share
# one x and the data flows straight south.
proc place_edge_pins {names edge layer from to} {
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set at $from
    foreach name $names {
        switch $edge {
            north { place_pin -pin_name $name -layer $layer -location [list $at $::die_height] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $at 0] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer $layer -location [list $::die_width $at] -force_to_die_boundary }
        }
        set at [expr {$at + $step}]
    }
}
proc bus_bits {name msb} {
    set bits {}
    for {set i $msb} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# The packet pins span the data path east of the SRAM columns, split evenly around the clock.
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
set packet_west [expr {[lindex $column_lefts 1] + $counter_width + 0.5}]
set packet_east [expr {$core_right - 0.5}]

# clock at the north centre
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary

# packet in, north
set packet_in [concat [bus_bits in_data 511] [bus_bits in_meta 63] [bus_bits in_empty 5] in_eop in_sop in_valid]
set split [expr {round([llength $packet_in] * ($clock_x - 0.48 - $packet_west) / ($packet_east - $packet_west - 0.96))}]
place_edge_pins [lrange $packet_in 0 $split-1] north M5 $packet_west [expr {$clock_x - 0.48}]
place_edge_pins [lrange $packet_in $split end] north M5 [expr {$clock_x + 0.48}] $packet_east

# packet out, south
set packet_out [concat [bus_bits out_data 511] [bus_bits out_meta 63] [bus_bits out_empty 5] out_eop out_sop out_valid out_err]
place_edge_pins [lrange $packet_out 0 $split-1] south M5 $packet_west [expr {$clock_x - 0.48}]
place_edge_pins [lrange $packet_out $split end] south M5 [expr {$clock_x + 0.48}] $packet_east

# time, spine-facing north end
set time_in [concat [bus_bits time_sec 31] [bus_bits time_ns 29]]
place_edge_pins $time_in east M4 [expr {$core_top - 14.0}] [expr {$core_top - 1.0}]

# reset and test, spine-facing middle
set control [concat rst_n scan_en [bus_bits scan_in 7] [bus_bits scan_out 7]]
set middle [expr {($core_bottom + $core_top) / 2}]
place_edge_pins $control east M4 [expr {$middle - 2.0}] [expr {$middle + 2.0}]

# register bus, spine-facing south end
set bus [concat bus_req bus_we [bus_bits bus_addr 12] [bus_bits bus_wdata 31] bus_ack [bus_bits bus_rdata 31]]
place_edge_pins $bus east M4 [expr {$core_bottom + 1.0}] [expr {$core_bottom + 17.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# taps
# Row pieces under 10 um, beside the narrow table SRAM, are dropped: they would hold
# no tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2 -row_min_width 10

report_design_area
write_db $::env(STAGE_DB)
