source flow/common/views.tcl
read_db $::env(STAGE_DB_IN)

# The kit's rules hold a single model, so every corner reads the same one.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
