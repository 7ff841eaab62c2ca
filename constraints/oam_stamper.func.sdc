set core_period 914.2857
set reg_period 4000
set ref_period 6400

# functional clock selection
# The clock muxes beside the PLL pass the functional clocks in this mode, so the
# scan clock reaches no register.
set_case_analysis 0 [get_ports scan_mode]
# With scan_mode low each clock mux follows its functional input whatever scan_clk does, so
# scan_clk is held low, which keeps the timer from checking it as a gate on the PLL clock.
set_case_analysis 0 [get_ports scan_clk]
# The tester holds scan_en low outside shift, so every scan flop takes its functional input.
# Shift times scan_en on the scan clock.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches scan inputs alone, which the flops ignore while scan_en is low, so it is
# held low too.
set_case_analysis 0 [get_ports {scan_in[*]}]

# core clock
# The PLL's Liberty has no arc from ref_clk to clk_out, so its output is a clock source
# of its own. Its phase to ref_clk is never timed: ref_clk reaches the PLL alone.
create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forwarded core clock for the scheduler and the downstream logic, taken from the
# clock mux through the clock buffer.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -master_clock core_clk \
    -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 27 [get_clocks core_clk_out]
set_clock_uncertainty -hold 8 [get_clocks core_clk_out]

# register clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# pll reference
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 27 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# packet ports, north and south above and below each pipe
set packet_in [get_ports {in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*]}]
set_input_delay {*}$core_outside -max 370 $packet_in
set_input_delay {*}$core_outside -min 0 $packet_in
set packet_out [get_ports {out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]}]
set_output_delay {*}$core_outside -max 455 $packet_out
set_output_delay {*}$core_outside -min 0 $packet_out

# register port
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $reg_in
set_input_delay {*}$reg_outside -min 0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 2000 $reg_out
set_output_delay {*}$reg_outside -min 0 $reg_out

# scan enable and chains, held or idle in this mode, with the core clock
set scan_ports_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $scan_ports_in
set_input_delay {*}$core_outside -min 0 $scan_ports_in
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
# The function ties scan_out low, and the chains that drive it after stitching carry shift
# data, which the tester reads in shift alone, so these paths are cut here and timed on the
# scan clock in shift. The outer pipes' chains end 250 um from these ports.
set_false_path -to [get_ports {scan_out[*]}]

# packet ports against the forwarded clock
# The scheduler and the receiver time the packet ports against core_clk_out at its pin, with
# the budgets above less the 30 ps clock offset, as the integration notes state them.
set_input_delay -clock core_clk_out -max 340 -add_delay $packet_in
set_input_delay -clock core_clk_out -min 30 -add_delay $packet_in
set_output_delay -clock core_clk_out -max 425 -add_delay $packet_out
set_output_delay -clock core_clk_out -min 30 -add_delay $packet_out

# register bridge crossings
# The bridge hands each access across with a four-phase request and acknowledge, and
# holds address, data and tag stable while the request is up. Each direction is held to
# one core period, so that the held word has settled before the synchronized request
# or acknowledge samples it.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
# Acknowledge, tag and read data back to the register half, bounded as above.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_period
# The clocks are asynchronous, and the held words are sampled only after the
# synchronized handshake, so no hold relation exists.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, and the held words are sampled only after the
# synchronized handshake, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# asynchronous resets and lock
# The reset ports assert the synchronizers asynchronously. Each is bounded by one core period
# from its pin, which keeps the release skew between the synchronizers of one domain under a
# cycle.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] $core_period
# The synchronizers take a release at any phase of their clock, so no hold relation
# exists.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# The PLL raises lock on a reference clock edge, and lock is synchronized into the register
# clock where it is used. The crossing is bounded like the resets.
set_max_delay -ignore_clock_latency -through [get_pins u_pll/lock] $core_period
# The lock synchronizer takes lock at any phase of its clock, so no hold relation exists.
set_false_path -hold -through [get_pins u_pll/lock]

# pll configuration
# enable and cfg are written by reg_clk registers and sampled by the PLL without a clock
# of its own, so they are held to one register clock period.
set_max_delay -from [get_clocks reg_clk] -to [get_pins {u_pll/enable u_pll/cfg[*]}] $reg_period
