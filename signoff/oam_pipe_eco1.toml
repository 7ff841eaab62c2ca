include = ["signoff/oam_pipe_eco1.limits.toml"]
design = "designs/oam_pipe_eco1.json"

[files]
synth = "build/pipe_eco1/synth.v"
def = "build/pipe_eco1/final.def"
gds = "build/pipe_eco1/final.gds"

# ECO 1 on the routed release partition: ports, pins, outline, placement and clock tree stay,
# apart from the cells that the change removed and the sinks it added and removed
[frozen]
start = "build/pipe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_37872_", "_37873_", "_37875_", "_37876_", "_37877_", "_37878_", "_37879_", "_37880_",
    "_37881_", "_37883_", "_37884_", "_37885_", "_37886_", "_37887_", "_37888_", "_37889_",
    "_37891_", "_37892_", "_37893_", "_37894_", "_37895_", "_40466_", "_40467_", "_40468_",
    "_40469_", "_40472_", "_40475_", "_40478_", "_40482_", "_40484_", "_40486_", "_40488_",
    "_40490_", "_40492_", "_40494_", "_40499_", "_40504_", "_40508_", "_40513_", "_40516_",
    "_40517_", "_40518_", "_40519_", "_40520_", "_40521_", "_40522_", "_40523_", "_40524_",
    "_40525_", "_40526_", "_40527_", "_40528_", "_40529_", "_40530_", "_40531_", "rebuffer4302",
    "rebuffer4303", "rebuffer5186", "rebuffer5243", "rebuffer5244",
    "u_record_builder.field_bin[0]$_DFF_P_", "u_record_builder.field_bin[1]$_DFF_P_",
    "u_record_builder.field_bin[2]$_DFF_P_", "u_record_builder.field_bin[3]$_DFF_P_",
    "u_regs.bin_shift[0]$_SDFFE_PP0P_", "u_regs.bin_shift[1]$_SDFFE_PP0P_",
    "u_regs.bin_shift[2]$_SDFFE_PP0P_"
]
reason = "the bin scale adds the three bin_shift flops with their cone and replaces the four field_bin flops by the bin cone of upd_bin; the cells of the old cones are removed"

# no start cell moves; the cells added stay within twice the 210 cells of the changed
# registers' cones in the patched synthesis, new flops included (build/pipe_eco1/reports/cone.json)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 420

# partition budgets: the top's 370 and 455 ps plus 25 ps of band wire and 30 ps of clock offset
# between the levels, and half the period on the ports that face spine registers; the minimums
# follow the fastest arrivals that the top gives at the fast corner in flat timing
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [-0.015, 0.425]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "time_*"
modes = ["func"]
input_ns = [0.015, 0.4571]

[[timing.port]]
name = "bus_req"
modes = ["func"]
input_ns = [0.020, 0.4571]

[[timing.port]]
name = "bus_we"
modes = ["func"]
input_ns = [0.020, 0.4571]

[[timing.port]]
name = "bus_addr*"
modes = ["func"]
input_ns = [0.020, 0.4571]

[[timing.port]]
name = "bus_wdata*"
modes = ["func"]
input_ns = [0.020, 0.4571]

[[timing.port]]
name = "bus_ack"
modes = ["func"]
output_ns = [-0.026, 0.4571]

[[timing.port]]
name = "bus_rdata*"
modes = ["func"]
output_ns = [-0.026, 0.4571]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.010, 0.4571]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.4571]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4571]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4571]

# shift: every data port at half the scan period; the packet inputs, from the top's ports
# through one buffer, arrive up to 40 ps before this level's mean arrival
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [-0.045, 5.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.010, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/oam_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oam_pipe.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

# the bench's top holds the PLL, which this level only simulates
[[macro]]
name = "oam_pll"
lef = "views/oam_pll.lef"
lib = { SS = "views/oam_pll_ss.lib", TT = "views/oam_pll_tt.lib", FF = "views/oam_pll_ff.lib" }
model = ["views/oam_pll_model.sv"]

# lockup latches where a scan chain passes from one clock leaf to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the launching leaf's clock is low, so that a link between two clock leaves holds its data for half a period"
