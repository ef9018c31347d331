# Clock arrivals at the registers on both sides of every partition port, in a flat session

set arrival_ports {dispatch_* credit_return result_* table_* status_idle rst_core_n}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Registers reached from a net through combinational cells, forward to the loads or back
# to the drivers. A hierarchical pin leads into another partition and a port out of the
# design, so the walk ends at both, and at clock gates and SRAMs.
proc registers_through {net way} {
  global registers
  set side [dict get {forward input back output} $way]
  set next [dict get {forward output back input} $way]
  set found [dict create]
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set instance [get_full_name $cell]
      if {[dict exists $registers $instance]} {
        dict set found $instance $cell
        continue
      }
      if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
        continue
      }
      foreach other [get_pins -quiet -of_objects $cell -filter "direction == $next"] {
        lappend nets {*}[get_nets -quiet -of_objects $other]
      }
    }
  }
  dict values $found
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || abs($value) > 1e20} {
    error "port arrivals: no $side arrival at [get_full_name $pin]"
  }
  format %.1f $value
}

# One row a register and port: the partition's own register behind the port, or a spine
# register that launches or captures it. A register clocked by another clock than clk_core,
# a clock gate or an SRAM is left out, since no port budget counts from it.
set arrival_tsv [open $::env(FLAT_CLOCK_TSV) w]
puts $arrival_tsv [join {mode corner place side port register arrival_max_ps arrival_min_ps} \t]
foreach partition $partitions {
  set clock_pin [get_pins $partition/clk_core]
  puts $arrival_tsv [join [list $mode $corner $partition clock_pin clk_core - \
    [arrival $clock_pin max] [arrival $clock_pin min]] \t]

  set counts {partition 0 spine 0}
  foreach pin [get_pins [lmap pattern $arrival_ports {string cat $partition/ $pattern}]] {
    set port [string range [get_full_name $pin] [string length $partition/] end]
    set inside [get_nets $partition/$port]
    set outside [get_nets -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      set reached [list partition [registers_through $inside forward] spine [registers_through $outside back]]
    } else {
      set reached [list partition [registers_through $inside back] spine [registers_through $outside forward]]
    }

    dict for {side cells} $reached {
      set kept 0
      foreach cell $cells {
        set name [get_full_name $cell]
        set ours [string match $partition/* $name]
        if {($side eq "partition") != $ours || ($side eq "spine" && [string match u_partition_* $name])} {
          continue
        }
        if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
          continue
        }
        set clock [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {[lmap item [get_property $clock clocks] {get_name $item}] ne "clk_core"} {
          continue
        }
        puts $arrival_tsv [join [list $mode $corner $partition $side $port $name \
          [arrival $clock max] [arrival $clock min]] \t]
        incr kept
      }
      if {$kept == 0} {
        error "port arrivals: no $side register at $partition/$port"
      }
      dict incr counts $side $kept
    }
  }
  puts "port arrivals: $partition, [dict get $counts partition] partition and [dict get $counts spine] spine register rows"
}
close $arrival_tsv
puts "port arrivals: $::env(FLAT_CLOCK_TSV)"
