source flow/common/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells, macros and pins, without the supply wiring
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE)
