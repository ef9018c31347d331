# Libraries, corners and parasitics shared by every layout stage

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(THREADS)

# Floorplan figures of the outline (OUTLINE_SETTINGS, from make)
source $::env(OUTLINE_SETTINGS)

# Threshold flavours: LVT as the base, SLVT where timing needs it
set vt_list {L SL}
set vt_names {L LVT SL SLVT R RVT}
set sram_masters {fakeram7_128x64}

proc library_files {vt corner} {
  global platform_dir vt_names
  set flavour [dict get $vt_names $vt]
  lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]
}

# Setup at SS with OCV, hold at SS and FF. A session that writes one corner's timing view
# loads that corner alone (FLOW_CORNERS). The SRAM has one typical view, read into each.
set corner_processes {slow SS typical TT fast FF}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_processes $corner]
  foreach vt $vt_list {
    foreach file [library_files $vt $process] {
      read_liberty -corner $corner $file
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

proc read_physical_libraries {} {
  global platform_dir vt_list sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Cells kept out of layout, as out of synthesis: narrow cells with poor pin access, the
# flop without a scan twin, the slow full adder, and latches and falling-edge or
# asynchronous flops, which the design has none of
set dont_use_cells {FAx1_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL*}

# Floorplan figures that several stages use
set sram_halo 1.08

proc apply_layout_settings {} {
  global platform_dir dont_use_cells
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  # The tree is routed on M5, with under half the resistance of the kit's clock wire figure.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# Stage databases. Once the tree is built (clock_tree_built set by the stage script), the
# port budgets count from its mean arrival, so the wires are estimated before the
# constraints are read.
proc open_stage {stage} {
  global results_dir
  read_db $results_dir/$stage.odb
  apply_layout_settings
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints
}

# Each stage also leaves a DEF, which the open tools read in place of the database, and
# its netlist without taps, for simulation and the equivalence check.
proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results_dir/$stage.v
}

# Flow constraints: the functional set, then the change of scan_en between shift and
# capture, so that repair also sees the paths of the enable tree. Sign-off times the
# shift paths in the shift mode. A session of the shift mode alone, which holds scan_en at
# 1, names none.
proc read_constraints {} {
  without_warnings $::env(FLOW_SDC) {
    foreach file $::env(FLOW_SDC) {
      read_sdc $file
    }
    if {$::env(FLOW_SCAN_ENABLE_SDC) ne "none"} {
      read_sdc $::env(FLOW_SCAN_ENABLE_SDC)
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Signal pins from an abstract: every pin goes exactly where the abstract has it, on its
# layer and with its size, and the stage fails on a port that the abstract lacks
proc reference_pins {path} {
  set lef [open $path]
  set text [read $lef]
  close $lef
  set pins {}
  foreach {all name body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $text] {
    if {![regexp {USE SIGNAL} $body]} {
      continue
    }
    set shapes [regexp -all -inline {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body]
    if {[llength $shapes] != 6} {
      error "reference_pins: $name has [expr {[llength $shapes] / 6}] shapes in $path, one expected"
    }
    lassign $shapes - layer x1 y1 x2 y2
    dict set pins $name [list $layer $x1 $y1 $x2 $y2]
  }
  return $pins
}

proc place_reference_pins {path} {
  set pins [reference_pins $path]
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name]} {
      error "place_reference_pins: port $name has no pin in $path"
    }
    # The shape goes in as the reference gives it, corner by corner, since a centre and a
    # size would round an odd height up past the die's edge
    lassign [dict get $pins $name] layer x1 y1 x2 y2
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {
      expr {round($value * $dbu)}
    }]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  puts "place_reference_pins: $placed pins placed as in $path"
}

source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# Hooks of the tool in use, if it has one for this step; they see the caller's variables
proc flow_hook {name} {
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    uplevel 1 [list source $hook]
  }
}
