# Scan flops: every DFFHQN becomes the SDFH of the same drive and flavour, under its own
# name, with its scan enable on scan_en. The scan inputs are stitched after placement.
source $::env(FLOW_DIR)/common/setup.tcl
open_stage 3_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit has no way to swap masters with other pins, so each flop is made anew.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set skipped 0
foreach inst $flops {
  set name [$inst getName]

  # Synchronizer stages stay plain flops, since a scan path into them would be a crossing.
  if {[string match *sync_stage* $name]} {
    incr skipped
    continue
  }

  regexp {^DFFHQNx([1-3])_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> drive flavour
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $skipped synchronizer stages kept"

save_stage 4_scan
