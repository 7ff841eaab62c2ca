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
