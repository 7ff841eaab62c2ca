source constraints/oam_stamper.func.sdc

# The clock tree of u_pipe_w1 is made 40% faster, which clocks its registers about
# 65 ps earlier at SS, so the spine sits some 70 ps after them.
set_timing_derate -clock -early -cell_delay 0.6 [get_cells u_pipe_w1/*]
set_timing_derate -clock -late -cell_delay 0.6 [get_cells u_pipe_w1/*]
