set scan_period 10000
set half_period [expr {$scan_period / 2}]

# shift clock selection
# Both clock muxes pass the scan clock in this mode, so every register shifts on it.
set_case_analysis 1 [get_ports scan_mode]
# With scan_mode high the register clock mux follows scan_clk whatever reg_clk does, so
# reg_clk is held low, which keeps the timer from checking it as a gate on the scan clock.
set_case_analysis 0 [get_ports reg_clk]

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# pll reference, which reaches the PLL alone
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 27 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# The forwarded clock output carries the scan clock in this mode.
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 [get_ports core_clk_out]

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
# The reset ports assert the synchronizers asynchronously. Each is bounded by one scan period
# from its pin.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] $scan_period
# The synchronizers take a release at any phase of their clock, so no hold relation
# exists.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# The PLL keeps running on its reference in this mode and raises lock on a reference edge.
# Its synchronizer shifts on the scan clock, and the crossing is bounded like the resets.
set_max_delay -ignore_clock_latency -through [get_pins u_pll/lock] $scan_period
# The lock synchronizer takes lock at any phase of its clock, so no hold relation exists.
set_false_path -hold -through [get_pins u_pll/lock]
