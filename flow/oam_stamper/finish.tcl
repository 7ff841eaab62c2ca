source flow/common/views.tcl
foreach lib [concat $slow_libs [list $::env(PIPE_LIB) $::env(PLL_LIB)]] {
    read_liberty $lib
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl

# fill
# Plain fillers of each threshold. Decap cells placed after routing can break spacing
# to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# routed layout checks
drt::check_drc -output_file $::env(TOP_REPORTS)/final_drc.rpt
check_antennas -report_file $::env(TOP_REPORTS)/final_antennas.rpt

# The database and the DEF are written before any extraction, which would drop the
# router's patches.
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $::env(STAGE_NETLIST)
