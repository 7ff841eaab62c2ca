source flow/common/views.tcl

# One corner a session, so that each view gets its own clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl

# The views come from the functional constraints without the boundary driver, which
# would otherwise be counted into every arc of the model, the clock's too.
set source [open $::env(PIPE_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $source] \n] set_driving_cell*]
close $source
set copy [open $::env(ABSTRACT_SDC) w]
puts $copy [join $lines \n]
close $copy
read_sdc $::env(ABSTRACT_SDC)

estimate_parasitics -placement
write_timing_model -library_name oam_pipe_$corner -cell_name oam_pipe $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef $::env(ABSTRACT_LEF)
}
