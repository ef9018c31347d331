# gatesyn: the top at the ASAP7 slow corner, with the partitions as black boxes timed by their
# Liberty view
# Words: output folder, partition Liberty (slow corner), constraint files in reading order
set argv [lassign $argv out partition_lib]
set sdc_files $argv
set platform_dir $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries at SS: LVT first (units, flops and clock buffers), SLVT where timing needs it,
# the partition last
foreach flavour {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
read_liberty $partition_lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# As for the partition, but the reset synchronizers need the asynchronous flop
set_dont_use {FAx1_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ess_top -blackbox ess_partition -ignore_assertions [lsort [glob rtl/*.sv]]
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

# Logic is built 5% slower than layout times it, as for the partition.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages
write_netlist $out/ess_top.v
write_register_record $out/ess_top.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
