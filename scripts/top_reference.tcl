# The registers that the top's port budgets count from, found in a session of the top alone
# with the partitions as their timing views, at one mode and corner. Flat timing names them
# to the constraints (ess_top_reference), since with the partitions' registers in the
# session the mean clock arrival moves into the partitions.
source flow/common/checks.tcl

set corner $::env(REFERENCE_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

source scripts/timing_session.tcl
proc input {name} {
  session_input "top reference" $name
}

# Libraries of the corner, and the partition's view of the same corner
read_corner_libraries $platform_dir $corner
read_liberty [input PARTITION_LIB]

read_verilog [input TOP_NETLIST]
link_design ess_top
set top_spef [input TOP_SPEF]
if {$top_spef ne ""} {
  read_spef $top_spef
}

# The constraints in the order that the flat session reads them. A case analysis on scan_en
# reaches the partitions' scan_en pins, as it should, and the timer warns of that for every
# partition model (STA-3793).
suppress_message STA 3793
set ::clock_tree_built 1
foreach file $::env(REFERENCE_SDC) {
  if {![file readable $file]} {
    error "top reference: constraint file '$file' is missing"
  }
  without_warnings $file {
    read_sdc $file
  }
}
set_propagated_clock [all_clocks]

# One row a clock: the clock and the full name of its reference register's clock pin
set rows {}
foreach clock {clk_core clk_fabric} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "top reference: at_mean_arrival gives $clock no reference register ($words)"
  }
  lappend rows [join [list $clock [get_full_name [lindex $words $at+1]]] \t]
}
set stream [open $::env(REFERENCE_TSV) w]
puts $stream [join {clock reference_pin} \t]
puts $stream [join $rows \n]
close $stream
puts "top reference: [join $rows {; }]"
