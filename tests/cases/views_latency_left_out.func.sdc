# functional constraints with the port budgets counted from the clock edge at its source,
# without the clock arrival at the registers that the sign-off constraints count them from

# functional clock selection
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# clocks
create_clock -name core_clk -period 914.2857 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -master_clock core_clk -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 27 [get_clocks core_clk_out]
set_clock_uncertainty -hold 8 [get_clocks core_clk_out]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 27 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# on-chip variation and boundary
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports
set_input_delay -clock core_clk -max 370 [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set_output_delay -clock core_clk -max 455 [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]
set_input_delay -clock reg_clk -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay -clock reg_clk -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay -clock reg_clk -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock reg_clk -min 0 [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -clock core_clk -max 457.1429 [get_ports {scan_en scan_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay -clock core_clk -max 457.1429 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
set_input_delay -clock core_clk_out -max 340 -add_delay [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set_input_delay -clock core_clk_out -min 30 -add_delay [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set_output_delay -clock core_clk_out -max 425 -add_delay [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]
set_output_delay -clock core_clk_out -min 30 -add_delay [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]

# crossings, resets and lock
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 914.2857
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 914.2857
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] 914.2857
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency -through [get_pins u_pll/lock] 914.2857
set_false_path -hold -through [get_pins u_pll/lock]
set_max_delay -from [get_clocks reg_clk] -to [get_pins {u_pll/enable u_pll/cfg[*]}] 4000

set_propagated_clock [all_clocks]
