# The stagger delay lines must have come through the tree builder whole.
set delay_cells [get_cells -hierarchical {u_test_ctrl.gen_delay*.u_delay.gen_cell*.u_cell}]
if {[llength $delay_cells] != 9} {
  utl::error FLW 121 "[llength $delay_cells] stagger delay cells after the tree, not 9."
}

# The SRAM clock pins join the register tree that is now built (sram_clocks.tcl).
source $::env(FLOW_DIR_PROJECT)/sram_clocks.tcl
sram_clocks_attach

# The tree builder can leave a net above the kit's fanout limit of 8 (the ring tree's root, with 16 leaf
# buffers); each such net is split among new clock buffers before the trees are balanced (split_net.tcl).
source $::env(FLOW_DIR_PROJECT)/split_net.tcl
set split_buffers 0
foreach net [[ord::get_db_block] getNets] {
  set over 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set over [expr {[llength [split_net_loads $net]] > 8}]
    }
  }
  if {$over} {
    puts "clock net [$net getName]: [llength [split_net_loads $net]] loads, split"
    incr split_buffers [split_net $net 8 sg13g2_buf_16 clock_split_[$net getId]]
  }
}
puts "clock nets: $split_buffers buffers added for fanout"

# The group trees are brought to one insertion delay (clock_balance.tcl).
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR_PROJECT)/clock_balance.tcl
clock_balance

# TIMING REPAIR
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# Series chains of repair buffers are taken out and the paths repaired once more (buffer_chains.tcl).
source $::env(FLOW_DIR_PROJECT)/buffer_chains.tcl
remove_buffer_chains
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

# The delay cells are held again only now, since global_connect passes over dont_touch cells.
set delay_cells [get_cells -hierarchical {u_test_ctrl.gen_delay*.u_delay.gen_cell*.u_cell}]
if {[llength $delay_cells] != 9} {
  utl::error FLW 122 "[llength $delay_cells] stagger delay cells after repair, not 9."
}
set_dont_touch $delay_cells
