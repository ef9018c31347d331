# Settings of the small case, read first (ps)
set tiny_period 400
set tiny_outside 150
