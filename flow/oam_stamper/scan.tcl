source flow/oam_stamper/read.tcl
read_db $::env(STAGE_DB_IN)

# scan flop swap
# Every plain rising flop of the spine becomes the scan flop of the same size and threshold,
# under its own name. The synchronizers stay plain and off the chains, so that no chain
# starts or ends on a first stage. Until the chains are stitched SI reads the flop's own D net.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set flops {}
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *_sync.* [$inst getName]]} {
    lappend kept [$inst getName]
  } else {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
}
puts "scan flops: [llength $flops] swapped, [llength $kept] synchronizer flops kept plain"

global_connect

write_db $::env(STAGE_DB)
