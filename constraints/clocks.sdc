# CORE CLOCK
create_clock -name core_clk -period 7.2338 [get_ports clk]
set_clock_uncertainty -setup 0.217 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# IQ CLOCK
create_clock -name iq_clk -period 108.507 [get_ports iq_clk]
set_clock_uncertainty -setup 3.255 [get_clocks iq_clk]
set_clock_uncertainty -hold 0.05 [get_clocks iq_clk]

# RING CLOCK
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# FORWARDED OUTPUT CLOCK
create_generated_clock -name out_clk -source [get_ports clk] -master_clock core_clk -divide_by 8 [get_ports out_clk]
set_clock_uncertainty -setup 1.736 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]
