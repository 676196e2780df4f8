# Scan flops replace plain flops before the power grid is built, so that placement sees their areas.
source $::env(FLOW_DIR_PROJECT)/scan.tcl
scan_replace
