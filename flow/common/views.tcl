set platform_dir $::env(FLOW_HOME)/platforms/asap7

# cells and macros
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_lefs [lmap name {fakeram_256x128 fakeram7_256x34} { string cat $platform_dir/lef/ $name .lef }]

# The regular threshold comes first, since the first library sets the units and the
# synthesis leans on it. The SRAM views come last and have a typical corner only.
set cell_libs {}
foreach corner {SS TT FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            dict lappend cell_libs $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
}
set slow_libs [dict get $cell_libs SS]
set macro_libs [lmap name {fakeram_256x128 fakeram7_256x34} { string cat $platform_dir/lib/NLDM/ $name .lib }]
