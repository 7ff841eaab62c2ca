# Supply stacks under the edge pins: a metal change of the top's routing stage that the
# layout no longer needs. It is outside the build and CI. It ran in
# flow/oam_stamper/route.tcl, after the database and SDC were read and before global
# routing, up to commit 8d2b0c9 (release 1.2, run v1.2b), where it took 728 shapes out.
# With no row on the die's south or north edge there is no edge rail under the ports, and
# it finds nothing (record i1).

# supply stacks under the edge pins
# The grid joins the rails to every M7 strap with a stack of vias. The stacks on the die's
# north and south edge rails lie on the packet ports' M5 pins, and are taken out wherever
# they come within 0.3 um of a port. The edge rails keep their stacks in the spine and the
# channels.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set spacing [expr {round(0.3 * $dbu)}]
set zones {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
                lappend zones [list [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]]
            }
        }
    }
}

proc strap_spans {} {
    set spans {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    return $spans
}
set stacks {}
foreach span [strap_spans] {
    lassign $span strap_left strap_right
    foreach zone $zones {
        lassign $zone x1 y1 x2 y2
        if {$strap_right >= $x1 && $strap_left <= $x2} {
            lappend stacks [list $strap_left $y1 $strap_right $y2]
        }
    }
}

set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M7 M8 M9}} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] in {M1 M7 M8}} {
                    continue
                }
            }
            set x [$box xCenter]
            foreach stack $stacks {
                lassign $stack x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "supply shapes taken out under edge pins: $removed"
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -dont_require_terminals
}

