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
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# repair on extracted wires
# One mode a session. The scan chains hand data from flop to flop with nothing between,
# so hold in shift is repaired on its own. Its buffers also land on functional paths,
# whose setup is then repaired again in the functional mode, without hold repair and
# without taking buffers out. Hold pads only the ends under the margin, as in the
# functional mode's repair.
# The shift pass keeps 8 ps in hand, not 2. Its worst ends are the packet inputs of the
# partitions, and the flat timing of both levels read them up to 3.2 ps below the
# partition's timing view, which holds the partition's clock and input paths as fixed arcs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set repair [list -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]]
if {$::env(REPAIR_HOLD)} {
    repair_routed_timing -hold_margin 8 -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap -hold_missed_only} {*}$repair
} else {
    repair_routed_timing -skip_hold -repair_args {-skip_pin_swap -skip_buffer_removal} {*}$repair
}
drt::check_drc -output_file $::env(TOP_REPORTS)/7_route_drc.rpt

global_connect
write_db $::env(STAGE_DB)
