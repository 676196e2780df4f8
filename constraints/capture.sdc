set constraints [file dirname [info script]]

# MODE PINS
# Capture holds test_mode high. test_se is left free, so the stagger select register and the scan enable
# network that it drives are timed against the test clock.
set_case_analysis 1 [get_ports test_mode]

# test_se is low at every capture edge and the stagger select register has taken it on the falling edge
# before, so every group multiplexer is on its undelayed input when the capture edge passes.
set_case_analysis 0 [get_pins {u_test_ctrl.gen_group*.u_stagger_mux.u_cell/S}]

# CLOCKS AND INTERFACES
source $constraints/test.sdc
source $constraints/common.sdc
source $constraints/tester.sdc
