# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD DRIVE
set_input_transition 1.0 [get_ports {clk rst_n iq_clk iq_frame iq_valid iq_d[*] ring_clk ring_sel ring_di test_mode test_se test_mbist}]

# BOARD LOAD
set_load 10.0 [get_ports {out_clk out_frame out_valid out_d[*] ring_do stat_lock stat_alarm test_done test_fail}]
