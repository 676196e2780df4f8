# DOUBLE DATA RATE SAMPLES
set iq_data [get_ports {iq_d[*]}]
# Pin timing: the budgets count from the iq_clk edge at its pad.
set iq_outside [list -clock iq_clk]
set_input_delay {*}$iq_outside -max 24.0 $iq_data
set_input_delay {*}$iq_outside -min 2.0 $iq_data
set_input_delay {*}$iq_outside -clock_fall -max 24.0 -add_delay $iq_data
set_input_delay {*}$iq_outside -clock_fall -min 2.0 -add_delay $iq_data

# FRAME AND VALID
set iq_control [get_ports {iq_frame iq_valid}]
set_input_delay {*}$iq_outside -max 24.0 $iq_control
set_input_delay {*}$iq_outside -min 2.0 $iq_control
