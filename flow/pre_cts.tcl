# SRAM clock pins leave their nets while the tree is built; post_cts.tcl hangs them on the register tree.
source $::env(FLOW_DIR_PROJECT)/sram_clocks.tcl
sram_clocks_detach
