# TESTER INPUTS
set test_inputs [get_ports {rst_n iq_clk iq_frame iq_valid iq_d[*] ring_clk ring_sel ring_di test_se test_mbist}]
# Pin timing: the budgets count from the test clock edge at the clk pad.
set tester [list -clock test_clk]
set_input_delay {*}$tester -max 16.0 $test_inputs
set_input_delay {*}$tester -min 0.0 $test_inputs

# TESTER OUTPUTS
set test_outputs [get_ports {out_clk out_frame out_valid out_d[*] ring_do stat_lock stat_alarm test_done test_fail}]
set_output_delay {*}$tester -max 16.0 $test_outputs
set_output_delay {*}$tester -min 0.0 $test_outputs
