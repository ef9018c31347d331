# Stage reports: timing at both corners on the parasitics in force, cell mix, design rules
# and area
proc report_stage {stage} {
  global reports_dir
  set report $reports_dir/$stage

  set summary [open $report.summary.txt w]
  foreach corner {slow fast} {
    puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }

  # Cells without taps, fill and SRAMs; SLVT share against the limit of 28%
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[regexp {^(SDFH|DFFHQN)} $master]} {
      incr flops
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts $summary [format "cells %d, flops %d, SLVT %d (%.1f%%)" $cells $flops $slvt [expr {100.0 * $slvt / $cells}]]
  close $summary

  report_design_area >> $report.summary.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.txt
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.txt
  flow_hook report
}

# The router's own check of the wiring in place; returns the number of violations, which it
# also lists in the file
proc router_violations {file} {
  detailed_route -check_only -output_drc $file
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
