# The stagger delay lines are chains of delay cells, which the flow's removal of synthesis buffers would take
# out with the rest, so they are held as they are.
set delay_cells [get_cells -hierarchical {u_test_ctrl.gen_delay*.u_delay.gen_cell*.u_cell}]
if {[llength $delay_cells] == 0} {
  utl::error FLW 120 "No stagger delay cells found."
}
set_dont_touch $delay_cells
puts "[llength $delay_cells] stagger delay cells kept"

source $::env(FLOW_DIR_PROJECT)/die_size.tcl
