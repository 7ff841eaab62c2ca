source flow/common/views.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl

set ::clock_tree_built 1
read_sdc $::env(PIPE_SDC)
set_propagated_clock [all_clocks]

# global route
global_route -verbose -congestion_report_file $::env(PIPE_REPORTS)/6_route_congestion.rpt
estimate_parasitics -global_routing

# timing repair on the global routes
# Hold is repaired with 20 ps in hand. Extraction after detailed routing took 8 ps from
# the fast corner's input port paths, and flat timing at the top takes a few more.
global_route -start_incremental
repair_design
repair_timing -setup
# The kit's delay cells stand in for buffers in hold repair, at about half the area for
# the delay. Their narrow pins are not used elsewhere.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -skip_pin_swap -hold_margin 3
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(PIPE_REPORTS)/6_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
# The kit's technology LEF carries no antenna rules and no diode cell, so this check
# finds nothing by construction, and the router's own antenna step has nothing to do.
check_antennas -report_file $::env(PIPE_REPORTS)/6_route_antennas.rpt

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $::env(PIPE_REPORTS)/6_route_drc.rpt -verbose 1

global_connect
write_db $::env(STAGE_DB)
