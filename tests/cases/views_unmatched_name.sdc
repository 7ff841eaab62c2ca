# register port constraints with a port name that the netlist lacks (reg_addr is the port)
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
set_input_delay -clock reg_clk -max 2531 [get_ports {reg_req reg_we reg_address reg_wdata[*]}]
set_input_delay -clock reg_clk -min 463 [get_ports {reg_req reg_we reg_address reg_wdata[*]}]
set_propagated_clock [all_clocks]
