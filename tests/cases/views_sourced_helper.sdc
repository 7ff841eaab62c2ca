# hand-off constraints that still lean on the sign-off helper
create_clock -name core_clk -period 914.2857 [get_pins u_pll/clk_out]
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 370 [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set_output_delay {*}$outside -max 455 [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]
