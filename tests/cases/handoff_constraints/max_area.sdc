# A constraint outside the generator's list, which the timer writes back
set_max_area 100
