# DECOUPLING
# The core draws about 1.2 nC a cycle (200 mW at 1.2 V and 138.24 MHz), far more than the free sites can hold
# as gate capacitance, so every gap that takes a decap cell gets one. Placed before detailed routing, they leave
# Metal1 clean. The routed-database ECO removes them with the fill and places them again (eco_timing.tcl).
log_cmd filler_placement $::env(DECAP_CELLS)
global_connect
check_placement -verbose
