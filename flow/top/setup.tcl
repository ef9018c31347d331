# Top-level additions to the shared libraries and settings: the partition's views, the top's
# layers and its constraint files
source $::env(FLOW_DIR)/common/setup.tcl

set partition_master ess_partition
set partition_views {slow PARTITION_LIB_SLOW fast PARTITION_LIB_FAST}
foreach corner $corners {
  read_liberty -corner $corner $::env([dict get $partition_views $corner])
}

rename read_physical_libraries read_cell_libraries
proc read_physical_libraries {} {
  read_cell_libraries
  read_lef $::env(PARTITION_LEF)
}

# Top signals reach M7, which is the only layer free over the partitions. The clock trees
# take M6 and M7, the layers of least resistance below the grid: on M4 and M5 the trunks
# down the spine, which pass through the crowded collector, came out of global routing
# 90 ps later and with twice the slew that the tree was built for.
rename apply_layout_settings apply_cell_settings
proc apply_layout_settings {} {
  apply_cell_settings
  set_routing_layers -signal M2-M7 -clock M6-M7
  flow_hook top_settings
}

# Slew limit of sign-off at the clock pins (ASAP7, typical corner), which the trees meet at
# the slow corner on every pin of the tree, not only at the registers. They are built to
# four fifths of it, because routed clock nets come out slower than their estimate: a tree
# built to 48 ps read 58 ps at global route.
set clock_slew_limit 60
set clock_build_slew 48

# Hold margin of the repairs, 5 ps as in the partition's flow. It stands in the flow's hold
# uncertainty, on top of the specification's 8 ps, and the repairs aim just under zero,
# which keeps them from padding ends beyond it against crosstalk and variation that sign-off
# does not count (2,715 buffers at global route, 13% of the top's cells).
set hold_uncertainty 8
set hold_margin 5
set hold_repair_margin -0.01

# Paths into the partitions get 6 ps more, because flat timing reads their hold up to 6 ps
# below what the partition's timing model gives (scan_in of partition 0: 1 ps flat).
set partition_hold_margin 6

# Paths out of the partitions read hold about 6 ps worse in sign-off than in the flow at
# 1.2 GHz (result_data[2] of partition 4 into g_station[2]: +0.5 ps in sign-off, +6.8 ps in
# the flow with sign-off's uncertainty), so at that grade the spine registers that capture
# them get the same 6 ps. The tall outline at 900 MHz keeps the flow of release 1.3, and the
# square outline's settings give the margin from its first build.
if {[info exists top_output_hold_margin]} {
  set partition_output_hold_margin $top_output_hold_margin
} else {
  set partition_output_hold_margin [dict get {900 0 1200 6} $::env(FLOW_GRADE)]
}

# Clock pins of the registers that a partition output reaches
proc partition_output_captures {} {
  set outputs [get_pins -of_objects [get_cells u_partition_*] -filter "direction == output"]
  set clock_pins {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[regexp {^(.*)/(D|SI)$} $name -> register] && ![string match u_partition_* $register]} {
      dict set clock_pins $register/CLK 1
    }
  }
  get_pins [dict keys $clock_pins]
}

# Setup into the partitions is repaired to 30 ps beyond the budget, the margin that the budget
# rule leaves the spine at every partition port (partition port budgets, section "Revision
# rule"). Without it the repair stops at the budget itself, and the first top of release
# 1.3 kept 0 ps of the scan_in budget in partition 4. The clock's own setup uncertainty,
# from the speed grade's settings, comes first.
set partition_setup_margin 30

# The functional set and the crossings, then scan_en timed between shift and capture by
# the scan protocol's own constraints. The flow adds the tree's slew aim and the hold margin.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {
    foreach file $::env(FLOW_SDC) {
      read_sdc $file
    }
    read_sdc $::env(FLOW_SCAN_ENABLE_SDC)
    set_max_transition -clock_path $::clock_build_slew [all_clocks]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::hold_margin}] [all_clocks]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::hold_margin + $::partition_hold_margin}] \
      [get_pins u_partition_*/clk_core]
    set_clock_uncertainty -setup [expr {$::core_setup_uncertainty + $::partition_setup_margin}] \
      [get_pins u_partition_*/clk_core]
    if {$::partition_output_hold_margin > 0} {
      set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::hold_margin + $::partition_output_hold_margin}] \
        [partition_output_captures]
    }
  } message options]
  set text [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }

  # Any warning stops the stage, as in the partition flow, but for STA-3793: the functional
  # mode's case analysis on scan_en reaches the partitions' scan_en pins, as it should.
  set warnings [regexp -all -inline -line {^.*\m(?:WARNING|Warning)\M.*$} $text]
  set warnings [lsearch -all -inline -not $warnings {*STA-3793*}]
  if {[llength $warnings]} {
    error "check: $::env(FLOW_SDC) gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  puts "check: $::env(FLOW_SDC) read with no warning"

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Inputs that the design reads nowhere (hburst, hprot, htrans[0]) lose their port buffers
# in repair and then stand as endpoints of their own, so the check leaves them out.
rename check_constrained check_all_constrained
proc check_constrained {} {
  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
      lappend unread [$bterm getName]
    }
  }
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::teeStringEnd]
  set open {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match *unconstrained* $name] && $name ni $unread} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "check: [llength $open] unconstrained endpoints, first: [lindex $open 0]"
  }
  puts "check: no unconstrained endpoint but [llength $unread] unread inputs"
}

# Extracted wires reach the timer through a SPEF, read for each corner, since one reading
# for all left the fast corner's hold 6 ps off sign-off's.
proc time_extracted {file} {
  global corners
  write_spef $file
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

# Port pins on the vertical layers M5 and M7, by the constraints and groups that the pin
# stage stores in the database
# Buffers that an input port drives alone are kept through every later repair, so that no
# repair leaves logic on a port. Clock ports are the trees' business.
proc keep_port_buffers {} {
  set block [ord::get_db_block]
  set kept 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach name $buffers {
        set_dont_touch [get_cells $name]
        incr kept
      }
    } else {
      puts "keep_port_buffers: [$bterm getName] drives $others cells other than buffers"
    }
  }
  puts "keep_port_buffers: $kept port buffers kept"
}

# The top's signal pins: as in the abstract that TOP_PIN_REFERENCE names (release 1.2's, around
# which the chip is built), or, without one, near their cells by the pin placer
proc place_top_pins {} {
  if {![info exists ::env(TOP_PIN_REFERENCE)] || $::env(TOP_PIN_REFERENCE) eq ""} {
    place_pins -hor_layers M4 -ver_layers {M5 M7} -exclude left:* -exclude right:* \
      -corner_avoidance 2.0 -min_distance 0.2
    return
  }
  place_reference_pins $::env(TOP_PIN_REFERENCE)
}

# Clock report of a stage: mean arrival and spread at each clock's registers, the
# partitions' clock pins against the clk_core mean, the payload, FEC and AHB port registers
# against their clock's mean, and the worst slew on each tree against its limit
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc clock_tree_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName]
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc report_clocks {stage} {
  global reports_dir clock_slew_limit
  set table [open $reports_dir/$stage.clock.txt w]
  set clock_pins {}
  foreach clock {clk_core clk_fabric} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [$pin instance] is_macro]} continue
      set time [clock_arrival $pin]
      if {$time ne ""} {
        lappend times $time
        dict set clock_pins [get_full_name [$pin instance]] $pin
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $table [format "%s: %d registers, mean arrival %.1f ps, spread %.1f to %.1f ps" $clock \
      [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    dict set means $clock $mean

    set worst 0
    set worst_pin ""
    set pins [clock_tree_pins $clock]
    foreach name $pins {
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    puts $table [format "%s: %d tree pins, worst slew %.1f ps at %s (limit %s ps)" $clock [llength $pins] \
      $worst $worst_pin $clock_slew_limit]
  }
  foreach pin [get_pins u_partition_*/clk_core] {
    puts $table [format "%s: %.1f ps, %.1f ps ahead of the clk_core mean, slew %.1f ps" [get_full_name $pin] \
      [clock_arrival $pin] [expr {[dict get $means clk_core] - [clock_arrival $pin]}] [get_property $pin slew_max]]
  }
  foreach {interface clock ports} {payload clk_core payload_* FEC clk_core fec_* AHB clk_fabric h*} {
    set registers {}
    foreach port [get_ports $ports] {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $ends {
        set name [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $name]} {
          dict set registers $name [dict get $clock_pins $name]
        }
      }
    }
    set offsets [lmap pin [dict values $registers] {expr {[clock_arrival $pin] - [dict get $means $clock]}}]
    puts $table [format "%s port registers: %d, %.1f to %.1f ps from the %s mean" $interface \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $clock]
  }
  close $table
}
