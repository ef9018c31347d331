# Driving cell of the small block, as the level constraints give theirs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
