# ORFS reads a copy of this file from its results folder, so the parts are then found beside the file
# that the flow names in FLOW_SDC.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/clocks.sdc]} {
  set constraints [file dirname $::env(FLOW_SDC)]
}

# MODE PINS
# The flow times the functional mode. test_se stays free, so that the stagger select flop and the scan
# enable network are timed paths which placement buffers and hold repair sees.
set_case_analysis 0 [get_ports test_mode]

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

# SCAN ENABLE
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 0.0 [get_ports test_se]
set_input_delay {*}$core_outside -min 0.0 [get_ports test_se]
