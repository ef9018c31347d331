# Tall outline, the product's first: floorplan figures of both levels (um), which every
# layout stage and the floorplan and spare checks read. The partition budgets are the
# speed grade's.

# Partition: two columns of four banks about a central channel, ports on the west edge
set partition_arrangement columns
set partition_core_width 101.682
set partition_port_strip 10.0
set partition_bank_gap 10.62
set partition_taps_per_row 6
set partition_fill_pin_strips 0
set partition_m6_pitch 5.4
set partition_strip_units {}

# Top: four rows of partition pairs about the spine, pin strips north and south
set top_spine_width 36.0
set top_channel_width 2.6
set top_strip_height 15.0
set top_m8_width 1.6
set top_m8_spacing 1.0

# Spine units at global placement, in eighths of the partition stack: the collector's depth
# south of the centre, and each row's station box about its row's middle
set top_collector_steps 1
set top_station_boxes {0 {-0.5 0.5} 1 {0 1} 2 {-1 0} 3 {-0.5 0.5}}
set top_aspect_min 1.8
set top_aspect_max 2.2

# Spare islands: name, box (lower left, upper right) and clock domain of each. Top island
# t00 lies in the south strip, t12 in the north strip, the others along the spine.
set partition_islands {
  w0 2.862 19.44 9.342 20.52 clk_core
  w1 2.862 59.40 9.342 60.48 clk_core
  w2 2.862 99.36 9.342 100.44 clk_core
  a0 40.446 19.44 46.926 20.52 clk_core
  a1 40.446 59.40 46.926 60.48 clk_core
  a2 40.446 99.36 46.926 100.44 clk_core
  b0 67.932 19.44 74.412 20.52 clk_core
  b1 67.932 59.40 74.412 60.48 clk_core
  b2 67.932 99.36 74.412 100.44 clk_core
}
set top_islands {
  t00 119.718 7.02 124.038 8.10 clk_core
  t01 119.718 49.14 124.038 50.22 clk_core
  t02 119.718 91.26 124.038 92.34 clk_core
  t03 119.718 133.38 124.038 134.46 clk_core
  t04 119.718 175.23 124.038 176.31 clk_core
  t05 119.718 217.35 124.038 218.43 clk_core
  t06 119.718 259.47 124.038 260.55 clk_core
  t07 119.718 301.59 124.038 302.67 clk_core
  t08 119.718 343.71 124.038 344.79 clk_core
  t09 119.718 385.56 124.038 386.64 clk_core
  t10 119.718 427.68 124.038 428.76 clk_fabric
  t11 119.718 469.80 124.038 470.88 clk_fabric
  t12 119.718 511.92 124.038 513.00 clk_core
}
