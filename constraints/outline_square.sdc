# Square outline, a derivative at 900 MHz: floorplan figures of both levels (um), which
# every layout stage and the floorplan and spare checks read, and the outline's own
# partition budget set (ps), which its constraints read after the grade's settings.

# Partition: a row of four banks along the north and one along the south edge, the band
# between them, ports on the west edge
set partition_arrangement rows
set partition_core_width 156.384
set partition_core_height 76.95
set partition_port_strip 10.0
set partition_pin_gap 8.64
set partition_taps_per_row 10
set partition_fill_pin_strips 1
set partition_m6_pitch 2.7
set partition_strip_units {dispatch_index_q u_dispatch_fifo}

# Top: four rows of partition pairs about the spine, pin strips north and south
set top_spine_width 36.0
set top_channel_width 2.6
set top_strip_height 15.0
set top_m8_width 0.48
set top_m8_spacing 0.24

# Spine units at global placement, in eighths of the partition stack: the collector's depth
# south of the centre, and each row's station box about its row's middle
set top_collector_steps 1.5
set top_station_boxes {0 {-0.5 0.5} 1 {0 1} 2 {-1.5 -0.5} 3 {-0.5 0.5}}
set top_aspect_min 0.9
set top_aspect_max 1.1

# Hold margin of the spine registers that capture partition outputs, as at 1.2 GHz in the
# tall outline
set top_output_hold_margin 6

# Partition ports: the spine's share of the period at each port class, one set for all
# eight places (first set: the frozen set of the 900 MHz grade)
set budget_dispatch 722
set budget_credit_return 722
set budget_result 722
set budget_result_hold 722
set budget_table_in 722
set budget_table_out 722
set budget_status_idle 722
set budget_reset 722
set budget_test_mode 722
set budget_scan_in 725
set budget_scan_out 755
set budget_shift_scan_in 3170
set budget_shift_scan_out 3200

# Spare islands: name, box (lower left, upper right) and clock domain of each. Partition
# islands w stand in the port strip, a and b in the band below the two pin gaps, c and d in
# the east part of the core. Top island t00 lies in the south strip, t08 in the north strip,
# the others along the spine, t06 and t07 beside the AHB slave; t09 and t10 stand between
# the collector's islands, which brings the top's spares to about 1% of its cells.
set partition_islands {
  w0 2.862 19.44 9.342 20.52 clk_core
  w1 2.862 59.40 9.342 60.48 clk_core
  a0 30.024 30.78 36.504 31.86 clk_core
  a1 30.024 47.25 36.504 48.33 clk_core
  b0 74.250 30.78 80.730 31.86 clk_core
  b1 74.250 47.25 80.730 48.33 clk_core
  c0 111.780 19.44 118.260 20.52 clk_core
  c1 111.780 59.40 118.260 60.48 clk_core
  d0 141.750 19.44 148.230 20.52 clk_core
  d1 141.750 59.40 148.230 60.48 clk_core
}
set top_islands {
  t00 174.528 7.02 178.848 8.10 clk_core
  t01 174.528 49.14 178.848 50.22 clk_core
  t02 174.528 91.26 178.848 92.34 clk_core
  t03 174.528 133.38 178.848 134.46 clk_core
  t04 174.528 175.50 178.848 176.58 clk_core
  t05 174.528 217.62 178.848 218.70 clk_core
  t06 174.528 259.74 178.848 260.82 clk_fabric
  t07 174.528 301.86 178.848 302.94 clk_fabric
  t08 174.528 343.98 178.848 345.06 clk_core
  t09 174.528 112.32 178.848 113.40 clk_core
  t10 174.528 154.44 178.848 155.52 clk_core
}
