# gatesyn: one level of the design at the ASAP7 slow corner
# Words: top module, constraint files in order, output folder
set top [lindex $argv 0]
set sdc_files [lrange $argv 1 end-1]
set out [lindex $argv end]
set platform_dir $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries at SS: LVT first (it sets the units and gives flops and clock buffers), SLVT
# where timing needs it, the SRAM last
foreach flavour {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef

# Cells kept out: narrow cells with poor pin access, DFFHQx4 (no scan twin, so every flop
# is a DFFHQN that layout swaps for SDFH), latches, asynchronous and falling-edge flops,
# and the scan flops, which layout puts in. FAx1 is kept out too: chosen freely it builds
# the 17-bit compares of the lane as ripple chains of 16 cells that use up the period.
set_dont_use {FAx1_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# Registers as written, so that sign-off pairs them with the RTL; the flops keep the
# polarity of the source for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions [lsort [glob rtl/*.sv]]
# One file in reading order, since each read_sdc starts with no variables and the speed
# grade's settings come in a file of their own
set constraints [open $out/constraints.sdc w]
foreach sdc $sdc_files {
  set file [open $sdc]
  puts $constraints [read $file]
  close $file
}
close $constraints
read_sdc -read_dir /opt/signoff $out/constraints.sdc

# Logic is built 5% slower than layout times it, which leaves room for the wires and
# placement that the estimate does not foresee.
set_timing_derate -late 1.10 -cell_delay

# Instantiated clock gates stay as placed
set_dont_touch [get_cells -hierarchical *u_*gate.u_gate]

synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
