source constraints/oam_stamper.func.sdc

# The clock tree of u_pipe_e2 is made 60% slower, which clocks its registers about
# 110 ps after the others.
set_timing_derate -clock -early -cell_delay 1.6 [get_cells u_pipe_e2/*]
set_timing_derate -clock -late -cell_delay 1.6 [get_cells u_pipe_e2/*]
