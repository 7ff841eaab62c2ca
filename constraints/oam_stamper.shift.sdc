set scan_period 10000
set half_period [expr {$scan_period / 2}]

# shift clock selection
# Both clock muxes pass the scan clock in this mode, so every register shifts on it.
set_case_analysis 1 [get_ports scan_mode]

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The forwarded clock output carries the scan clock in this mode.
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -divide_by 1 \
    [get_ports core_clk_out]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan enable and chains
set_input_delay {*}$outside -max $half_period [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports and the idle register clock, held by the tester during shift
set other_in [get_ports {in* reg_clk reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $half_period $other_in
set_input_delay {*}$outside -min 0 $other_in
set other_out [get_ports {out* reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max $half_period $other_out
set_output_delay {*}$outside -min 0 $other_out

# asynchronous resets and lock
set asynchronous [concat [get_ports {core_rst_n reg_rst_n}] [get_pins u_pll/lock]]
# The reset ports assert the synchronizers asynchronously, and the PLL lock is
# synchronized where it is used. Each is bounded by one scan period from its pin.
set_max_delay -ignore_clock_latency -from $asynchronous $scan_period
# The synchronizers take a release at any phase of their clock, so no hold relation
# exists.
set_false_path -hold -from $asynchronous
