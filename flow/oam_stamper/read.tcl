source flow/common/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(PIPE_LEF) $::env(PLL_LEF)]] {
  read_lef $lef
}
foreach lib [concat $slow_libs [list $::env(PIPE_LIB) $::env(PLL_LIB)]] {
  read_liberty $lib
}
