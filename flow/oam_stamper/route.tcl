source flow/common/views.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [dict get $cell_libs $corner] [list $::env(PIPE_LIB_$corner) $::env(PLL_LIB_$corner)]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# global route
global_route -verbose -congestion_report_file $::env(TOP_REPORTS)/7_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# timing repair on the global routes
# Hold waits for extracted wires, because global routes read the long spine tree up to
# 30 ps later than extraction does and so hide the misses into the partitions.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(TOP_REPORTS)/7_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing by construction.
check_antennas -report_file $::env(TOP_REPORTS)/7_route_antennas.rpt

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# hold repair on extracted wires
# Above M7 the platform gives no resistance, which stops extraction on the grid.
# Only ends under the 2 ps margin are padded. Without -hold_missed_only the repair also
# pads ends that meet hold by up to about 24 ps at FF, which took a cell on each spine scan
# link of one clock leaf, where sign-off with common-path credit passes without it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap -hold_missed_only} \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
drt::check_drc -output_file $::env(TOP_REPORTS)/7_route_drc.rpt

global_connect
write_db $::env(STAGE_DB)
