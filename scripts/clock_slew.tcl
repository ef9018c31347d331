# Slew at every pin of the clock trees of a routed level, at one corner in one mode
source flow/common/checks.tcl

set level $::env(SLEW_LEVEL)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

proc input {name} {
  set file $::env($name)
  if {$file eq "" || ![file readable $file]} {
    error "clock slew: $name '$file' is missing"
  }
  return $file
}

# Libraries of the corner alone, with the partition's own model at the top
set process [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
if {$level eq "ess_top"} {
  read_liberty [input SLEW_PARTITION_LIB]
}

read_db [input SLEW_ODB]
read_spef [input SLEW_SPEF]

# Constraints of the mode. Any warning stops the run, but for STA-3793 at the top: case
# analysis on scan_en reaches the partitions' scan_en pins, as it should.
set ::clock_tree_built 1
suppress_message STA 3793
foreach file $::env(SLEW_SDC) {
  without_warnings $file {
    read_sdc $file
  }
}
set_propagated_clock [all_clocks]

# The trees from each clock port down to the clock pins. Buffers, inverters and clock
# gates pass the clock on; registers, the SRAMs and the partitions end it. A cell of any
# other kind on a clock net stops the run, so that no branch is left out unseen.
set passing {^(BUF|INV|CKINV|ICG)}
set ending {^(DFF|SDF|DHL|DLL|fakeram7_|ess_partition$)}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  lsort -unique $ports
}

set tsv [open $::env(SLEW_TSV) w]
puts $tsv [join {level mode corner clock pin cell kind slew_ps} \t]
set block [ord::get_db_block]
set count 0
foreach port [clock_ports] {
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
      set name [$iterm getName]
      set slew [get_property [get_pins $name] slew_max]
      if {[$iterm isOutputSignal]} {
        set kind driver
      } elseif {[regexp $passing $master]} {
        set kind passing
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[regexp $ending $master]} {
        set kind clock_pin
      } else {
        error "clock slew: $name ($master) on the $port tree is neither a tree cell nor a register"
      }
      if {$slew eq "" || abs($slew) > 1e20} {
        error "clock slew: no slew at $name"
      }
      puts $tsv [join [list $level $mode $corner $port $name $master $kind [format %.2f $slew]] \t]
      incr count
    }
  }
}
puts $tsv "# end: $count pins"
close $tsv
puts "clock slew: $count pins in $::env(SLEW_TSV)"
