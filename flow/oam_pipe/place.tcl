source flow/common/views.tcl
source flow/common/libraries.tcl
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
read_sdc $::env(PIPE_SDC)

# port buffers
# Every port that switches gets its own buffer, so that the outside load and slew
# never reach a register pin.
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -density 0.6

source flow/oam_pipe/stitch.tcl

# electrical and timing repair, legal places
# Timing repair only sizes and buffers here, and keeps the form of the logic, so that
# the equivalence proof of the placed netlist stays short.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

global_connect
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(STAGE_NETLIST)
