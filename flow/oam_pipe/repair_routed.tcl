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
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# repair on extracted wires
# One mode a session. In shift the packet inputs arrive up to 15 ps before the mean
# clock arrival, which the functional repair does not see, so hold in shift is repaired
# on its own with 5 ps in hand for flat timing. Its buffers also land on functional
# paths, whose setup is then repaired again in the functional mode, without hold repair
# and without taking buffers out.
set repair [list -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M6]]
# The kit's delay cells stand in for buffers in hold repair, as in the earlier stages.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
if {$::env(REPAIR_HOLD)} {
    repair_routed_timing -hold_margin 5 -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap} {*}$repair
} else {
    repair_routed_timing -skip_hold -repair_args {-skip_pin_swap -skip_buffer_removal} {*}$repair
}
drt::check_drc -output_file $::env(PIPE_REPORTS)/6_repair_drc.rpt

global_connect
write_db $::env(STAGE_DB)
