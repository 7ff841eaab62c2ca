source constraints/oam_stamper.func.sdc

# The data cells of u_pipe_e1 are made five times faster on early paths, which breaks
# hold on paths that end in that partition and on none that end in u_pipe_w2.
set_timing_derate -data -early -cell_delay 0.2 [get_cells u_pipe_e1/*]
