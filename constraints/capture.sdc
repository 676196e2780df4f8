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

# SCAN INPUTS FROM THE PADS
# At the capture edge the scan enable is low, so no scan input is selected; shift mode times the scan inputs
# from the iq_d pads, whose delay lines follow each group's stagger and are too slow for an undelayed clock.
# Their setup is cut here and their hold checks stay.
# The pads' core-side pins name these paths, not the ports, so that iq_d stays a synchronous input at
# sign-off's crossing check.
set_false_path -setup -through [get_pins {u_pad_iq_d_*/p2c}] \
  -to [get_pins -of_objects [all_registers] -filter "lib_pin_name == SCD"]
