# Read wires of a placed or routed partition: from each SRAM read data pin to its loads, and
# on through the read crossbar to the lane word registers, as straight (Manhattan) distances
source $::env(FLOW_DIR)/common/setup.tcl
set stage $::env(READ_WIRE_STAGE)
open_stage $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "read wires: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list $x $y
}

proc distance {a b} {
  global dbu
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

# Per pin: the farthest load on its net, and the farthest lane word register it reaches
set pins 0
set net_longest {0 ""}
set net_total 0.0
set path_longest {0 "" ""}
set bank_longest {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set bank [$inst getName]
  dict set bank_longest $bank 0
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name "$bank/[[$iterm getMTerm] getName]"
    set source [location $iterm]
    set farthest 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set farthest [expr {max($farthest, [distance $source [location $load]])}]
    }
    incr pins
    set net_total [expr {$net_total + $farthest}]
    if {$farthest > [lindex $net_longest 0]} {
      set net_longest [list $farthest $pin_name]
    }

    foreach end [get_fanout -from [get_pins $pin_name] -endpoints_only -flat] {
      set end_name [get_full_name $end]
      if {![string match *stage_c_word* $end_name]} continue
      set reach [distance $source [location [sta::sta_to_db_pin $end]]]
      if {$reach > [dict get $bank_longest $bank]} {
        dict set bank_longest $bank $reach
      }
      if {$reach > [lindex $path_longest 0]} {
        set path_longest [list $reach $pin_name $end_name]
      }
    }
  }
}
if {!$pins} {
  error "read wires: no SRAM read pin found"
}

set file [open $reports_dir/$stage.read_wires.txt w]
puts $file [format "read data pins: %d, farthest load %.1f um on average" $pins [expr {$net_total / $pins}]]
puts $file [format "longest read net: %.1f um from %s to its farthest load" {*}$net_longest]
puts $file [format "longest read path wire: %.1f um from %s to %s" {*}$path_longest]
dict for {bank reach} $bank_longest {
  puts $file [format "  %-36s %.1f um to its farthest lane word register" $bank $reach]
}
close $file
puts [read [open $reports_dir/$stage.read_wires.txt]]
