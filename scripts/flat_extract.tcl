source flow/common/views.tcl

read_db $::env(FLAT_DB)

# The platform gives M8 and M9 no resistance. The top's grid there carries no signal, and
# these values keep the extraction from stopping on it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# The kit's rules hold a single model, so the slow and the fast corner read the same one.
define_process_corner -ext_model_index 0 $::env(FLAT_CORNER)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)
