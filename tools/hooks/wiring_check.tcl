# laypnr: opens, dead ends, rings and joints of the routed wires, traced by metal alone
set wiring_faults [check_wiring]
