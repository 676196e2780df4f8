# SERIAL INPUTS
set ring_inputs [get_ports {ring_sel ring_di}]
# Pin timing: the budgets count from the ring_clk edge at its pad.
set ring_outside [list -clock ring_clk]
set_input_delay {*}$ring_outside -max 45.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs

# SERIAL OUTPUT
set_output_delay {*}$ring_outside -max 45.0 [get_ports ring_do]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_do]
