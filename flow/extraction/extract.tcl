# Parasitics of a routed level, extracted from its final DEF with every via's resistance
#
# The kit's RC file gives each via's resistance, and its tech LEF and extraction rules give
# none. The place-and-route tool's own extractor takes via resistance only from the rules
# or the LEF, so its SPEF counts every cut as a short; this one gives the cut layers the RC
# file's figures first, as sign-off's extraction does. The views, flat timing, the models
# and the hand-off are all timed on this SPEF.
set platform_dir $::env(PLATFORM_DIR)

foreach lef [concat $platform_dir/lef/asap7_tech_1x_201209.lef \
               [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] \
               $platform_dir/lef/fakeram7_128x64.lef $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
if {[[ord::get_db_block] getName] ne $::env(DESIGN)} {
  error "extract: the DEF holds [[ord::get_db_block] getName], not $::env(DESIGN)"
}

set channel [open $platform_dir/setRC.tcl]
set text [read $channel]
close $channel
set tech [ord::get_db_tech]
set applied 0
foreach {- via kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "extract: the RC file names via $via, which is no cut layer of the technology"
  }
  $layer setResistance [expr {$kohm * 1000.0}]
  incr applied
}
if {!$applied} {
  error "extract: no via resistance in $platform_dir/setRC.tcl"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "extract: [$layer getName] [format %.1f [$layer getResistance]] ohm a cut"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(DESIGN), $applied via resistances, $::env(EXTRACT_SPEF)"
