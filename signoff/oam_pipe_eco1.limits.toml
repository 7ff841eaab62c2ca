# oam_pipe_eco1: the oam_pipe partition after ECO 1 (programmable histogram bin scale), held to the same limits as oam_pipe
kind = "block"
kit = "asap7"
cells = 50000                    # ceiling: twice the planned 25,000 cells

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% per rail; the top holds the other 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x34 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9142857            # 7 x 156.25 MHz = 1.09375 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 114.91 x 230.04 um, the placed cells and SRAMs at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 26435
