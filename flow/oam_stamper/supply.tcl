source flow/oam_stamper/read.tcl
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
read_sdc $::env(TOP_SDC)

# The kit gives M8 and M9 no resistance, and the drop analysis stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# pll rail at its full draw, fed at its two bump points
set stream [open $::env(POWER_SOURCES)]
set sources [read $stream]
close $stream
if {![regexp {sources\.VDDPLL = \[([^\n]*)\]} $sources -> points]} {
  error "no VDDPLL feed points in $::env(POWER_SOURCES)"
}
set volts $::env(PLL_VOLTS)
set feed_file $::env(TOP_REPORTS)/pll_feed.csv
set stream [open $feed_file w]
foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
  puts $stream "$x, $y, 1.6, $volts"
}
close $stream

set_pdnsim_net_voltage -net VDDPLL -voltage $volts
set_pdnsim_inst_power -inst u_pll -power [expr {$::env(PLL_MW) / 1000.0}]
analyze_power_grid -net VDDPLL -vsrc $feed_file -voltage_file $::env(TOP_REPORTS)/pll_voltage.csv

set worst $volts
set stream [open $::env(TOP_REPORTS)/pll_voltage.csv]
foreach line [split [read $stream] \n] {
  set fields [split $line ,]
  if {[llength $fields] >= 3 && [string is double -strict [string trim [lindex $fields end]]]} {
    set worst [expr {min($worst, [string trim [lindex $fields end]])}]
  }
}
close $stream
set drop [expr {($volts - $worst) * 1000.0}]
set summary [format "VDDPLL: %.1f mW at %.2f V, worst drop %.2f mV (%.3f%%)" \
  $::env(PLL_MW) $volts $drop [expr {$drop / $volts / 10.0}]]
puts $summary
set stream [open $::env(TOP_REPORTS)/pll_supply.txt w]
puts $stream $summary
close $stream
