# oam_stamper_eco1: the assembled block with the oam_pipe_eco1 partitions, held to the same limits as oam_stamper
kind = "block"
kit = "asap7"
cells = 30000                    # ceiling for the top's own logic: twice the planned 15,000 cells

[limits]
ir_drop_pct = 2.0                # top share of the 3% per rail, and the whole 2% of the PLL rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.oam_pll = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9142857            # 7 x 156.25 MHz = 1.09375 GHz, from the PLL
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.027]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_traced_per_kcycle"
min = 500

[[goal]]
figure = "bench_latency_max_cycles"
max = 12

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# outline at RTL freeze: 549.56 x 260.28 um, four partitions, two channels, the spine and two bands
[[goal]]
figure = "die_area_um2"
max = 143040
