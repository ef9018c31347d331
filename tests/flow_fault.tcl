# A placed partition database with one deliberate fault, for the flow's own checks
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bank {number} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank\D*?(\d+)} [$inst getName] -> found] && $found == $number} {
      $inst setPlacementStatus PLACED
      return $inst
    }
  }
  error "no SRAM of bank $number"
}

proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

switch $::env(FAULT) {
  none {}
  macro_outside_core {
    # Bank 3 sits on the core's bottom edge; ten M4 pitches down keep its pins on tracks.
    move [bank 3] 0 [expr {-10 * round(0.048 * $dbu)}]
  }
  macro_overlap {
    move [bank 1] 0 [expr {400 * round(0.048 * $dbu)}]
  }
  cell_overlap {
    # A flop fixed on top of a well tap, where detailed placement may move neither
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![info exists tap] && [string match TAPCELL* $master]} {
        set tap $inst
      }
      if {![info exists flop] && [string match SDFH* $master]} {
        set flop $inst
      }
    }
    $flop setOrient [$tap getOrient]
    $flop setLocation {*}[$tap getLocation]
    $flop setPlacementStatus FIRM
  }
  macro_off_track {
    move [bank 0] 0 1
  }
  macro_off_grid {
    # The kit's manufacturing grid is the database unit, which nothing can miss, so the
    # copy gets a coarser one and an SRAM one unit off it.
    [[ord::get_db] getTech] setManufacturingGrid 2
    move [bank 0] 1 0
  }
  open_supply {
    # A scan flop, which no repair removes
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        puts "fault: [$inst getName]/VSS disconnected"
        break
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DB)
