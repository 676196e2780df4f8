source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# SETUP REPAIR AT PLACEMENT
# The flow repairs setup only after the clock tree. This stage repairs the placed
# design with ideal clocks, so that RTL and floorplan changes are judged before
# the tree; its result is a measurement, and the tree stage starts from 3_place.
# Buffer insertion is left out: on this design it strings chains of rebuffer
# cells on side paths of the CM unit and then fails on them.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1

repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,clone" -max_passes 4000
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
puts "PLACE REPAIR RESULT"
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
