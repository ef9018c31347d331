# The partition's scan stitching on a constructed netlist
source $::env(SCAN_CHAINS)
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $::env(CASE_DEF)

# The flop or input port behind a net, through buffers
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [$port getName]
        }
      }
      return none
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Drivers of the gates, and each chain traced back from its scan output
proc report {state} {
  global chain_count
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    if {[string match status_flag* [$port getName]]} {
      set gate [[[$port getNet] getFirstOutput] getInst]
      puts "$state logic [$port getName] [source_of [[$gate findITerm A] getNet]]"
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    set here [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {[set flop [$block findInst $here]] ne "NULL" && [llength $order] <= [llength [$block getInsts]]} {
      set order [linsert $order 0 $here]
      set here [source_of [[$flop findITerm SI] getNet]]
    }
    puts "$state chain $chain $here [join $order]"
  }
}

report before
stitch_chains {apply {{flop} {$flop getName}}} $::env(CHAINS_FILE)
report after
