# Chains are stitched by location once the cells have places, then every new cell joins the supplies.
source $::env(FLOW_DIR_PROJECT)/scan.tcl
scan_stitch
source $::env(FLOW_DIR_PROJECT)/connect_supplies.tcl
