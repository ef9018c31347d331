# Settings that mark the clock tree as not built, so at_mean_arrival gives no reference pin
set tiny_period 400
set tiny_outside 150
set ::clock_tree_built 0
