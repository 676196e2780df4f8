# The tree builder rewires the clock net in front of the stagger delay lines, which it cannot do while they are
# dont_touch, so they are released here and held again after the tree (post_cts.tcl).
set delay_cells [get_cells -hierarchical {u_test_ctrl.gen_delay*.u_delay.gen_cell*.u_cell}]
unset_dont_touch $delay_cells

# SRAM clock pins leave their nets while the tree is built; post_cts.tcl hangs them on the register tree.
source $::env(FLOW_DIR_PROJECT)/sram_clocks.tcl
sram_clocks_detach
