# interface constraints that give the specification's budgets against core_clk_out at its
# pin, with nothing left for the phase of core_clk_out against the registers
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

create_clock -name core_clk -period 914.2857 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -master_clock core_clk -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 27 [get_clocks core_clk_out]
set_clock_uncertainty -hold 8 [get_clocks core_clk_out]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay -clock core_clk_out -max 370 [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set_input_delay -clock core_clk_out -min 0 [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set_output_delay -clock core_clk_out -max 455 [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]
set_output_delay -clock core_clk_out -min 0 [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]

set_propagated_clock [all_clocks]
