# Released from the hold that pre_global_place.tcl puts on it for timing-driven placement.
unset_dont_touch [get_nets out_clk_core]

# Chains are stitched by location once the cells have places, then every new cell joins the supplies.
source $::env(FLOW_DIR_PROJECT)/scan.tcl
scan_stitch

# The flow holds test_mode by case analysis, so its buffering passes the pad net by. One buffer at the pad and
# a tree of at most eight loads a net take it instead (split_net.tcl).
source $::env(FLOW_DIR_PROJECT)/split_net.tcl
set test_mode_net [[[[ord::get_db_block] findInst u_pad_test_mode] findITerm p2c] getNet]
set test_mode_tree [split_net_isolate $test_mode_net sg13g2_buf_16 test_mode_buffer]
set added [split_net $test_mode_tree 8 sg13g2_buf_8 test_mode_tree]
puts "test_mode: 1 pad buffer and $added tree buffers"

source $::env(FLOW_DIR_PROJECT)/connect_supplies.tcl
