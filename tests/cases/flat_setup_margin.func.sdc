source constraints/oam_stamper.func.sdc

# 200 ps more setup uncertainty, as if the core period were 200 ps shorter
set_clock_uncertainty -setup 227 [get_clocks core_clk]
