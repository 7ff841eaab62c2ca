source flow/common/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Cells, taps and macros count, fill and decap do not, over the core area.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "utilization: [$inst getName] is not placed"
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr placed
}
if {$placed == 0 || $core_area <= 0} {
  error "utilization: no placed instance in [file tail $::env(CHECK_DEF)]"
}

set percent [expr {100.0 * $used / $core_area}]
set limit $::env(CHECK_LIMIT_PCT)
puts [format "check utilization %s: %.2f%% of %.0f um2 core, %d instances (limit %s%%)" \
  [$block getName] $percent $core_area $placed $limit]
if {$percent > $limit} {
  error [format "utilization %.2f%% is over %s%%" $percent $limit]
}
