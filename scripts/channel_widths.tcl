source flow/common/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(PIPE_LEF) $::env(PLL_LEF)]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oam_pipe"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
if {[llength $partitions] != 4} {
  error "channels: [llength $partitions] partitions found, 4 expected"
}
set partitions [lsort -integer -index 0 $partitions]

# one row
lassign [lindex $partitions 0] - - row_bottom row_top
foreach partition $partitions {
  if {[lindex $partition 2] != $row_bottom || [lindex $partition 3] != $row_top} {
    error "channels: [lindex $partition 4] is out of the row"
  }
}

# W2 to W1 and E1 to E2 are channels, W1 to E1 is the spine
set limit $::env(CHECK_MAX_CHANNEL_UM)
set failed {}
foreach gap {0 1 2} {
  set west [lindex $partitions $gap]
  set east [lindex $partitions [expr {$gap + 1}]]
  set width [expr {([lindex $east 0] - [lindex $west 1]) / $dbu}]
  set kind [expr {$gap == 1 ? "spine" : "channel"}]
  puts [format "check %s %s to %s: %.3f um" $kind [lindex $west 4] [lindex $east 4] $width]
  if {$kind eq "channel" && ($width <= 0 || $width > $limit)} {
    lappend failed [format "%s to %s %.3f um" [lindex $west 4] [lindex $east 4] $width]
  }
}
set die [$block getDieArea]
puts [format "check bands: north %.3f um, south %.3f um" \
  [expr {([$die yMax] - $row_top) / $dbu}] [expr {($row_bottom - [$die yMin]) / $dbu}]]
if {[llength $failed]} {
  error "channels over $limit um or closed: [join $failed {, }]"
}
puts "check channels: pass (limit $limit um)"
