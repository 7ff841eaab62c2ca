source flow/common/views.tcl

# Setup binds at the slow corner and hold at the fast one, so repair sees both.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
read_sdc $::env(PIPE_SDC)

# clock wire estimate
# The platform's clock wire value (51 ohm/um) is that of the lowest layers, and the tree
# runs on M4 to M6. M5's value keeps the tree from being built for wires three times
# as resistive as it gets.
set_wire_rc -clock -layer M5

# srams off the clock net
# Left on the net, the tree builder gives the six SRAMs a macro tree of their own,
# clocked well ahead of the flops, and every SRAM input then needs a long hold delay.
# They are hung on the register tree once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set iterm [$inst findITerm clk]
        $iterm disconnect
        lappend sram_clocks $iterm
    }
}

# clock tree
# The root is the clk pin at the north centre. Sign-off holds the registers at ports
# to 46 ps (5% of the period) from the mean arrival, and derates and routing add about
# 20 ps to the tree's own skew, so the tree is built to 25 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25

# srams on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, because its 25 fF pin
# on a shared leaf net slowed that leaf by 20 ps and the SRAM by 70. The buffer is fed
# two levels above the nearest leaf buffer, so that the SRAMs lead the flops by about
# 20 ps at the slow corner. Their inputs need 50 ps of hold and have setup to spare;
# fed one level lower, the SRAMs trailed the flops and took 400 more hold buffers.
set leaf_drivers {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $pin eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq $clock_net} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set count 0
foreach iterm $sram_clocks {
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set nearest ""
    dict for {name leaf} $leaf_drivers {
        set box [$leaf getBBox]
        set gap [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $leaf]
        }
    }
    set feed [[[lindex $nearest 1] findITerm A] getNet]
    foreach driver [$feed getITerms] {
        if {[$driver isOutputSignal]} {
            set feed [[[$driver getInst] findITerm A] getNet]
        }
    }

    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$count]
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x + $dbu}] $y
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s from %s through %s" [[$iterm getInst] getName] [$feed getName] [$buffer getName]]
    incr count
}

set scan_chains {0 1 2 3 4 5 6 7}
set scan_chain_report $::env(PIPE_REPORTS)/scan_chains.rpt
source flow/oam_pipe/restitch.tcl
detailed_placement

# constraints after the tree
# The port budgets count from the mean clock arrival, which the constraints take from
# the built tree only when this flag is set.
set ::clock_tree_built 1
read_sdc $::env(PIPE_SDC)
set_propagated_clock [all_clocks]

# timing repair
# The synchronous reset from rst_n, a port with half the period, reaches the event
# counters through their twelve-gate increment logic. Sizing and buffering alone left
# those ends 20 to 30 ps short, so setup repair here may rebuild cones of logic, which
# makes the equivalence proof of the routed netlist longer. Hold is repaired with
# 10 ps in hand, which flat timing at the top takes back.
estimate_parasitics -placement
repair_design
repair_timing -setup
# The kit's delay cells stand in for buffers in hold repair, at about half the area for
# the delay. Their narrow pins are not used elsewhere.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -skip_pin_swap -hold_margin 0
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
detailed_placement
check_placement -verbose

global_connect
write_db $::env(STAGE_DB)
