source flow/oam_stamper/read.tcl
read_db $::env(STAGE_DB_IN)
source flow/common/layout.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

set mode $::env(REPORT_MODE)
set report $::env(TOP_REPORTS)/timing_$mode.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
check_setup -verbose >> $report

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set summary [format "mode %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
puts $summary
set stream [open $::env(TOP_REPORTS)/timing_$mode.txt w]
puts $stream $summary
close $stream

# figures of the top's own cells, over the rows of the spine and the bands
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set stream [open $::env(TOP_REPORTS)/5_place_$mode.figures w]
puts $stream [format "cells %d" $cells]
puts $stream [format "cell_area_um2 %.1f" $area]
puts $stream [format "row_area_um2 %.1f" $row_area]
puts $stream [format "utilization_pct %.1f" [expr {100 * $area / $row_area}]]
puts $stream [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $stream [format "wns_ps %.1f" [sta::time_sta_ui $setup_wns]]
puts $stream [format "tns_ps %.1f" [sta::time_sta_ui $setup_tns]]
puts $stream [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold_wns]]
close $stream
