set core_period 914.2857
set half_period [expr {$core_period / 2}]

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set outside [at_mean_arrival core_clk]

# The minimum delays follow the fastest arrivals that the top gives each group at the
# fast and slow corners in flat timing (port buffer and band wire, or the spine's
# launching register and route), counted from this level's mean clock arrival, with at
# least 4 ps in hand, since each level's hold repair moves the other's arrivals. Flat
# timing checks them in all four places. The packet inputs come from the top's ports
# through one buffer, with the early derate on the top's reference register and no
# common-path credit, so they can arrive before the mean. The bus return registers in the
# spine take their hold up to 30 ps after this level's mean arrival at the slow corner,
# so the bus outputs get a minimum output delay below zero.

# north packet inputs
set packet_in [get_ports {in_valid in_sop in_eop in_empty[*] in_data[*] in_meta[*]}]
set_input_delay {*}$outside -max 425 $packet_in
set_input_delay {*}$outside -min -15 $packet_in

# south packet outputs
set packet_out [get_ports {out_valid out_sop out_eop out_err out_empty[*] out_data[*] out_meta[*]}]
set_output_delay {*}$outside -max 510 $packet_out
set_output_delay {*}$outside -min 0 $packet_out

# time of day from the spine
set time_in [get_ports {time_sec[*] time_ns[*]}]
set_input_delay {*}$outside -max $half_period $time_in
set_input_delay {*}$outside -min 15 $time_in

# register bus
set bus_in [get_ports {bus_req bus_we bus_addr[*] bus_wdata[*]}]
set_input_delay {*}$outside -max $half_period $bus_in
set_input_delay {*}$outside -min 20 $bus_in
set bus_out [get_ports {bus_ack bus_rdata[*]}]
set_output_delay {*}$outside -max $half_period $bus_out
set_output_delay {*}$outside -min -26 $bus_out

# reset from the spine
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 10 [get_ports rst_n]

# scan from the spine, held by the top in this mode
set scan_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
