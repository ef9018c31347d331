# Worst setup path of each pipeline stage and interface of the partition, one line each
proc report_pipeline {stage} {
  global reports_dir
  set lane_flops {g_lane*.u_lane.stage}
  set groups [list \
    "A: lane to SRAM address" [get_cells "${lane_flops}_a_*"] [get_pins *u_memory/addr_in*] \
    "A: lane to SRAM enable" [get_cells "${lane_flops}_a_*"] [get_pins *u_memory/ce_in] \
    "B: SRAM to lane word" [get_cells *u_memory] [get_cells "${lane_flops}_c_word*"] \
    "C: window alignment" [get_cells "${lane_flops}_c_*"] [get_cells "${lane_flops}_d_*"] \
    "D: compare, subtract, select" [get_cells "${lane_flops}_d_*"] [get_cells "${lane_flops}_a_*"] \
    "A: index update" [get_cells "${lane_flops}_a_*"] [get_cells "${lane_flops}_b_*"] \
    "table write to SRAM" [get_cells u_table_port.*] [get_cells *u_memory] \
    "SRAM to table read" [get_cells *u_memory] [get_cells u_table_port.table_read_data*] \
    "inputs to port registers" [all_inputs -no_clocks] [all_registers] \
    "port registers to outputs" [all_registers] [all_outputs] \
  ]
  set file [open $reports_dir/$stage.pipeline.txt w]
  puts $file [format "%-30s %9s  %s" "stage" "slack ps" "worst path"]
  foreach {name from to} $groups {
    set paths [find_timing_paths -path_delay max -corner slow -from $from -to $to -group_path_count 1]
    if {![llength $paths]} {
      puts $file [format "%-30s %9s" $name "none"]
      continue
    }
    set path [lindex $paths 0]
    puts $file [format "%-30s %9.1f  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $file
}
