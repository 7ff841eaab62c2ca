source constraints/oam_pipe.func.sdc

# a command that the reading of the partition's port delays does not follow
set_input_transition 20 [get_ports {time_sec[*] time_ns[*]}]
