# Detailed route, and repair on the extracted wires
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
set ::clock_tree_built 1
open_stage 9_global_route

set_extraction_rules_file $platform_dir/rcx_patterns.rules
detailed_route -output_drc $reports_dir/10_route.drc.rpt -verbose 1

# Clock trims of the outline (flow/top/clock_trims.txt): the leaf that drives the named
# partition clock pin, or the buffer that drives that leaf, takes the given buffer where it
# stands, and its two nets are routed again. Outlines without trims leave the routed design
# as it is.
proc clock_trims {file outline} {
  set trims {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 2] ni {leaf parent}} {
      error "clock trims: unread line '$line' in $file"
    }
    lassign $line name pin stage master
    if {$name eq $outline} {
      lappend trims $pin $stage $master
    }
  }
  close $channel
  return $trims
}

# The one buffer that drives a net, and a check that each of its loads passes
proc clock_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "clock trims: [$net getName] has [llength $drivers] drivers"
  }
  return [[lindex $drivers 0] getInst]
}

proc partition_leaf {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

set trims [clock_trims $::env(FLOW_DIR)/top/clock_trims.txt $::env(FLOW_OUTLINE)]
if {[llength $trims]} {
  set block [ord::get_db_block]
  set rerouted {}
  global_route -start_incremental
  foreach {pin_name stage master_name} $trims {
    set pin [$block findITerm $pin_name]
    if {$pin eq "NULL"} {
      error "clock trims: no pin $pin_name"
    }
    set buffer [clock_driver [$pin getNet]]
    if {![partition_leaf $buffer]} {
      error "clock trims: [$buffer getName] also drives other cells than partitions"
    }

    # A parent is trimmed only where every buffer it drives is a leaf of partitions alone
    if {$stage eq "parent"} {
      set buffer [clock_driver [[$buffer findITerm A] getNet]]
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal] && ![partition_leaf [$iterm getInst]]} {
          error "clock trims: [$buffer getName] also drives [[$iterm getInst] getName], not a leaf of partitions"
        }
      }
    }
    set net [[$buffer findITerm Y] getNet]
    set old [$buffer getMaster]
    set new [[ord::get_db] findMaster $master_name]
    if {$new eq "NULL" || [$new getWidth] > [$old getWidth]} {
      error "clock trims: $master_name is no buffer that fits where [$buffer getName] stands"
    }
    if {[$old getName] ne $master_name} {
      set input [[$buffer findITerm A] getNet]
      $buffer swapMaster $new
      puts "clock trims: [$buffer getName] ([$net getName]) from [$old getName] to $master_name"
      foreach changed [list $input $net] {
        if {$changed ni $rerouted} {
          lappend rerouted $changed
        }
      }
    }
  }
  foreach changed $rerouted {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/10_route.drc.rpt -verbose 1
  puts "clock trims: [llength $rerouted] nets routed again"
}

# Setup and hold on the extracted wires, where the router in use has a repair of its own
set extraction_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
flow_hook routed_repair

set violations [router_violations $reports_dir/10_route.drc.rpt]
puts "route: $violations router violations"

save_stage 10_route
extract_parasitics {*}$extraction_options
time_extracted $results_dir/10_route.spef
report_stage 10_route
report_clocks 10_route
set summary [open $reports_dir/10_route.summary.txt a]
puts $summary "router violations $violations"
close $summary
