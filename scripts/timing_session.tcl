# Inputs and libraries of the flat sessions: flat timing and the top's reference registers

# The file that the environment variable NAME gives must be there. The top's parasitics may
# be left out by name only (none), for a top that is not routed yet; "" is returned then.
proc session_input {session name} {
  set file $::env($name)
  if {$file eq "none"} {
    return ""
  }
  if {$file eq "" || ![file readable $file]} {
    error "$session: $name '$file' is missing"
  }
  return $file
}

# Cell libraries of the corner, both flavours, and the SRAM's view: SS for setup and hold,
# FF for hold. ASAP7 has one set of extraction rules, so both corners read the same wires.
proc read_corner_libraries {platform_dir corner} {
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
}

# The top's reference registers from a table (clock, reference_pin), as
# scripts/top_reference.tcl and scripts/signoff_reference.py write it, into
# ess_top_reference, which the top's constraints read. Both clocks must be named.
proc read_reference_table {session file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines 0] ne "clock\treference_pin"} {
    error "$session: $file is not a table of reference registers"
  }
  foreach line [lrange $lines 1 end] {
    if {[llength [split $line \t]] != 2} {
      error "$session: unread line '$line' in $file"
    }
    lassign [split $line \t] clock pin
    set ::ess_top_reference($clock) $pin
  }
  foreach clock {clk_core clk_fabric} {
    if {![info exists ::ess_top_reference($clock)]} {
      error "$session: $file names no reference register of $clock"
    }
    puts "$session: $clock ports count from $::ess_top_reference($clock)"
  }
}
