# Islands of the constructed level
set partition_core_width 30.0
set partition_islands {
  i0 2.160 2.16 4.320 2.70 clk_core
  i1 20.142 2.16 22.302 2.70 clk_core
}
