# IQ AND CORE
# iq_clk is frequency-locked to core_clk at an unknown phase, so every path between them is treated as
# asynchronous. Into the core these are the frame toggle and the hold acknowledge, each into a two-flop
# synchronizer, and the input buffer's port A read data, which only the BIST comparator takes.
set_max_delay -ignore_clock_latency 7.2338 -from [get_clocks iq_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks iq_clk] -to [get_clocks core_clk]

# The hold request crosses through a synchronizer in the IQ port. The input buffer's BIST port A read data
# reaches the port A data register on iq_clk, which BIST never reads.
set_max_delay -ignore_clock_latency 7.2338 -from [get_clocks core_clk] -to [get_clocks iq_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks iq_clk]

# RING AND CORE
# The request toggle enters the core through a synchronizer, and the pulse bits that change with it are
# taken two core cycles later at the earliest. One core cycle of skew therefore keeps them in step.
set_max_delay -ignore_clock_latency 7.2338 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge toggle enters the ring domain through a synchronizer, and the status word that is loaded
# with it is copied two ring cycles later at the earliest.
set_max_delay -ignore_clock_latency 7.2338 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# RING AND IQ
# The IQ soft reset level leaves a ring register and is synchronized by the IQ reset logic.
set_max_delay -ignore_clock_latency 7.2338 -from [get_clocks ring_clk] -to [get_clocks iq_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks iq_clk]
