# scan chains
# Eight chains, one for each scan_in and scan_out bit. The flops are cut into eight
# bands of equal count from south to north, and each band is walked in strips of eight
# cell rows that turn at every end, so that each link is a short wire. The kit's scan
# flop has only QN, so every link inverts, which the patterns must allow for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set row_pitch [expr {2.16 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [$box xCenter] [$box yCenter]]
    }
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc add_buffer {block name from to x y} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set report [open $::env(PIPE_REPORTS)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered {}
    foreach flop $band {
        lassign $flop inst x y
        set row [expr {$y / int($row_pitch)}]
        lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

    # The scan input gets a buffer of its own beside the first flop.
    set first [lindex $ordered 0 0]
    lassign [$first getLocation] x y
    set link [odb::dbNet_create $block scan_in_link_$chain]
    add_buffer $block scan_in_buffer_$chain [port_net $block "scan_in\[$chain\]"] $link $x $y

    foreach entry $ordered {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $link
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $link
        }
    }

    # The tie that held scan_out low in the netlist gives way to the chain's last flop.
    set last [lindex $ordered end 0]
    lassign [$last getLocation] x y
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    add_buffer $block scan_out_buffer_$chain $link $out_net $x $y

    puts $report [format "chain %d: %d flops, scan_in\[%d\] %s ... %s scan_out\[%d\]" \
        $chain [llength $ordered] $chain [$first getName] [$last getName] $chain]
}
close $report

# cells left driving nothing, the old scan_out buffers and their tie
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        set outputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : ""}
        }] ""]
        if {[llength $outputs] != 1} {
            continue
        }
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            puts "removing [$inst getName] ([$master getName]), which drives nothing"
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
