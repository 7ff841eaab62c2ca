source flow/common/views.tcl

set_thread_count $::env(FLOW_THREADS)

# libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$slow_libs
read_liberty {*}$macro_libs
foreach abstract $::env(SYNTH_ABSTRACTS) {
    read_liberty $abstract
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_RTL)

# Registers keep their names, polarity and copies as written, so that the sign-off
# check against the RTL pairs every flop, and the scan swap finds them all.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high

set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
report_estimate > $reports/synth_estimate.rpt
write_netlist $::env(SYNTH_NETLIST)
