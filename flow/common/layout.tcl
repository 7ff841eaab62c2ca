# wire estimates
source $platform_dir/setRC.tcl

# Partitions route on M1 to M6, the top adds M7.
set_routing_layers -signal M2-M6 -clock M4-M6

# Cells that crowd the pin tracks, and flops without a scan twin, stay out of repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG* SDF*}
