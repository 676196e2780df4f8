set constraints [file dirname [info script]]

# MODE PINS
# The board holds both test pads low in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# The stagger select register is held clear while test_mode is low, which the timer does not follow
# through a register, so the group multiplexers are held on their undelayed inputs.
set_case_analysis 0 [get_pins {u_test_ctrl.gen_group*.u_stagger_mux.u_cell/S}]

# CLOCKS AND INTERFACES
source $constraints/clocks.sdc
source $constraints/common.sdc
source $constraints/iq.sdc
source $constraints/out.sdc
source $constraints/ring.sdc
source $constraints/async.sdc
source $constraints/crossings.sdc
