source flow/common/views.tcl

# One corner a session: with several loaded, every view takes the slow corner's
# clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl

# The views come from the functional constraints without the boundary driver, which
# the model would otherwise count into every arc, the clock's too.
set source [open $::env(PIPE_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $source] \n] set_driving_cell*]
close $source
set copy [open $::env(VIEW_SDC) w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name oam_pipe_$corner -cell_name oam_pipe $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    # pins keep their own surroundings, so that the top router spaces to them and not to one merged shape
    write_abstract_lef -bloat_factor 0 -edge_detail 1 $::env(VIEW_LEF)
}
