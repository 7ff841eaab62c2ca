source flow/common/views.tcl
read_db $::env(STAGE_DB_IN)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $::env(STAGE_NETLIST)
