# SERIAL INPUTS
set ring_inputs [get_ports {ring_sel ring_di}]
set_input_delay -clock ring_clk -max 45.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs

# SERIAL OUTPUT
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_do]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_do]
