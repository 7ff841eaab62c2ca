source flow/common/views.tcl

# One corner a session: with several loaded, the fast view takes the slow corner's delays,
# which hides hold at the chip.
set corner $::env(VIEW_CORNER)
foreach lib [concat [dict get $cell_libs $corner] [list $::env(PIPE_LIB) $::env(PLL_LIB)]] {
    read_liberty $lib
}
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# The views come from the functional constraints without the boundary driver, which
# the model would otherwise count into every arc, the clock's too.
set source [open $::env(TOP_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $source] \n] set_driving_cell*]
close $source

# The model relates each check and arc to a clock port, and the PLL's Liberty has no arc
# from ref_clk to clk_out, so a core clock rooted at the PLL output leaves the packet ports
# without arcs. For the model the core clock is derived from ref_clk, with the PLL's output
# edge aligned to ref_clk at the block's pin. core_clk_out, a generated clock on an output,
# clocks no register, so no arc relates to it either, and the interface constraints carry
# that relation.
set root [lsearch -all -glob $lines {create_clock -name core_clk *}]
if {[llength $root] != 1} {
    error "$::env(TOP_SDC): expected one create_clock of core_clk, found [llength $root]"
}
lset lines [lindex $root 0] \
    {create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 7 [get_pins u_pll/clk_out]}

set copy [open $::env(VIEW_SDC) w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics
# Above M7 the platform gives no resistance. The grid there carries no signal, and the
# values keep extraction from stopping on it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name oam_stamper_$corner -cell_name oam_stamper $::env(VIEW_LIB)

# abstract and netlist, once
if {$corner eq "SS"} {
    # integration routes around the block, so the inside is closed and a 1 um edge band keeps its real shapes to space to
    write_abstract_lef -bloat_factor 0 -edge_detail 1 $::env(VIEW_LEF)
    write_verilog -include_pwr_gnd -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} \
        $::env(VIEW_NETLIST)
}
