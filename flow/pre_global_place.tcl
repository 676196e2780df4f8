# The repair_design inside timing-driven global placement aborts OpenSTA's required-time search
# (sta::RequiredCmp) when it buffers the source path of the generated clock out_clk: the net from the divider
# flop to the out_clk pad (reduced in the timing-driven placement run record). The net is held during global
# placement only; post_global_place.tcl releases it, so the repair after placement buffers it as before.
set_dont_touch [get_nets out_clk_core]
