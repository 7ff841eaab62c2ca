set scan_period 10000
set half_period [expr {$scan_period / 2}]

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their delays carry
# 10% in place of the 5% of the cells, and their setup checks 10% more.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# The minimum delays follow the fastest arrivals that the top gives each group at the
# fast and slow corners in flat timing, counted from this level's mean clock arrival,
# with at least 4 ps in hand, since each level's hold repair moves the other's arrivals.
# In shift the top's input budgets count from the spine's reference register with the
# early derate and no common-path credit, so the packet inputs, which come from the top's
# ports through one buffer, arrive up to 40 ps before the mean.

# scan chains
set_input_delay {*}$outside -max $half_period [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# packet inputs, driven by the tester through the top's ports
set packet_in [get_ports {in_*}]
set_input_delay {*}$outside -max $half_period $packet_in
set_input_delay {*}$outside -min -45 $packet_in

# scan enable, reset, time and bus, from spine registers or the tester
set spine_in [get_ports {scan_en time_* bus_req bus_we bus_addr[*] bus_wdata[*]}]
set_input_delay {*}$outside -max $half_period $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min -10 [get_ports rst_n]
set other_out [get_ports {out_* bus_ack bus_rdata[*]}]
set_output_delay {*}$outside -max $half_period $other_out
set_output_delay {*}$outside -min 0 $other_out
