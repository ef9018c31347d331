# Timing model of the routed top at the one corner loaded, on its extracted wires, with the
# partitions as their own models of that corner
source $::env(FLOW_DIR)/common/setup.tcl
set corner [lindex $corners 0]
read_liberty -corner $corner $::env(PARTITION_LIB)
set ::clock_tree_built 1
read_db $results_dir/final.odb
apply_layout_settings

# The wires are read before the constraints, so that the port budgets count from the clock
# arrivals on the real wires.
read_spef -corner $corner $results_dir/final.spef
report_parasitic_annotation

# A case analysis on scan_en reaches the partitions' scan_en pins, as it should, and the
# timer warns of that for every partition model (STA-3793).
suppress_message STA 3793
without_warnings $::env(FLOW_SDC) {
  foreach file $::env(FLOW_SDC) {
    read_sdc $file
  }
}
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name [file rootname [file tail $::env(VIEW)]] -cell_name ess_top \
  $::env(VIEW)

# The reset pins clear the synchronizers asynchronously, and the constraints bound that by
# set_max_delay, which a Liberty cell cannot hold. The writer turns the bound into setup
# checks against both clocks, and a false path from the pins would also drop their delay
# arcs through the pin gates to payload_ready and fec_valid, so the checks are taken out of
# the written model instead. The chip applies the bound itself.
set stream [open $::env(VIEW)]
set text [read $stream]
close $stream
set removed 0
foreach pin {rst_core_n rst_fabric_n} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "timing model: no pin $pin in $::env(VIEW)"
  }
  set ends [lmap mark {"\n    pin(" "\n    bus(" "\n  \}"} {string first $mark $text [expr {$start + 1}]}]
  set end [tcl::mathfunc::min {*}[lmap position $ends {expr {$position < 0 ? [string length $text] : $position}}]]
  set body [string range $text $start [expr {$end - 1}]]
  while {[regexp -indices {\n\s*timing\(\) \{\n[^\}]*?timing_type : (?:setup|hold|recovery|removal)_} $body group]} {
    set depth 0
    for {set index [string first "\{" $body [lindex $group 0]]} {$index < [string length $body]} {incr index} {
      switch -- [string index $body $index] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
      }
    }
    set body [string replace $body [lindex $group 0] $index]
    incr removed
  }
  set text [string replace $text $start [expr {$end - 1}] $body]
}

# The writer's first line names the writer alone
set source "/* ess_top at $corner, written by flow/top/timing_model.tcl from the routed top (final.odb, final.spef)\
  with [file tail $::env(PARTITION_LIB)] under [join [lmap file $::env(FLOW_SDC) {file tail $file}] {, }] */"
if {[string match {/\**} $text]} {
  set text [string replace $text 0 [expr {[string first "\n" $text] - 1}] $source]
}
set stream [open $::env(VIEW) w]
puts -nonewline $stream $text
close $stream
puts "timing model: $removed checks at the reset pins taken out"
