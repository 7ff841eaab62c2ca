include = "signoff/oam_stamper.limits.toml"
design = "design.json"
patience = 3

[vars]
pipe_views = "build/pipe"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# the forwarded core clock on its output port, timed with the core clock's limits
[[timing.clock]]
name = "core_clk_out"
modes = ["func"]
period_ns = 0.9142857
uncertainty_ns = [0.008, 0.027]

# the PLL's reference also reaches the lock synchronizer's arc in shift
[[timing.clock]]
name = "ref_clk"
modes = ["shift"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.027]

# scan ports in func: the chains face spine and partition registers at half the core period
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

# shift: every data port at half the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[mode]]
name = "func"
sdc = ["constraints/oam_stamper.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oam_stamper.shift.sdc"]

[[macro]]
name = "oam_pipe"
lef = "$pipe_views/oam_pipe.lef"
gds = "build/pipe/final.gds"
lib = { SS = "$pipe_views/oam_pipe_SS.lib", TT = "$pipe_views/oam_pipe_TT.lib", FF = "$pipe_views/oam_pipe_FF.lib" }

[[macro]]
name = "oam_pll"
lef = "views/oam_pll.lef"
lib = { SS = "views/oam_pll_ss.lib", TT = "views/oam_pll_tt.lib", FF = "views/oam_pll_ff.lib" }
model = ["views/oam_pll_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"
