source constraints/oam_pipe.func.sdc

# a minimum input delay on the time ports above what the spine delivers
set_input_delay {*}$outside -min 300 $time_in
