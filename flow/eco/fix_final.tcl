# Final stage of a metal fix: the spliced DEF checked and written out as the database,
# netlist and parasitics, with the slack on the new paths
source $::env(ECO_SETUP)
source $::env(FLOW_DIR)/common/spares.tcl
set started [clock seconds]
set ::clock_tree_built 1

read_physical_libraries
read_def $results_dir/final.def
apply_layout_settings
read_constraints
set block [ord::get_db_block]
set summary [open $reports_dir/fix_final.notes.txt w]
proc note {text} {
  puts "fix: $text"
  puts $::summary $text
  flush $::summary
}

# Fill and taps stay as placed in the start; the spliced wiring is checked whole
check_placement -verbose
check_supplies {VDD VSS}
set violations [router_violations $reports_dir/fix_final.drc.rpt]
set wiring_faults "not traced"
flow_hook wiring_check
note "router violations $violations, wiring faults $wiring_faults"
if {$violations} {
  error "fix: $violations router violations"
}

write_db $results_dir/final.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
time_extracted $results_dir/final.spef

# Slack at the moved design pins and through every output of a used spare
set channel [open $::env(FIX_LIST)]
set moved_pins {}
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[lindex $words 0] eq "connect" && ![string match spare_* [lindex $words 1]]} {
    lappend moved_pins [string map {[ \\[ ] \\]} [lindex $words 1]]/[lindex $words 2]
  }
}
close $channel
foreach name $moved_pins {
  set pin [get_pins $name]
  note [format "after: %s setup %+.1f ps, hold %+.1f ps" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}

set channel [open $results_dir/used_spares.txt]
set spares [lmap line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lindex $line 0
}]
close $channel
set paths [open $reports_dir/fix.paths.txt w]
foreach name $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      note [format "through %s/%s: setup %+.1f ps, hold %+.1f ps" $name [[$iterm getMTerm] getName] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
      with_output_to_variable text {
        report_checks -path_delay max -through $pin -digits 1 -fields {slew cap}
        report_checks -path_delay min -through $pin -digits 1
      }
      puts $paths $text
    }
  }
}
close $paths
foreach corner $corners {
  note [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

report_stage fix_final
report_clocks fix_final
note "stage time [expr {[clock seconds] - $started}] s"
close $summary
