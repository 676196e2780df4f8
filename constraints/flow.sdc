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
set core_outside [list -clock core_clk]
set_input_delay {*}$core_outside -max 0.0 [get_ports test_se]
set_input_delay {*}$core_outside -min 0.0 [get_ports test_se]

# SCAN PATHS IN THE FUNCTIONAL MODE
# The flow leaves the scan enable free, so that the shift path from each flop to the next gets hold repair
# within its group. The other scan paths carry nothing while test_mode is low, and the shift and capture modes
# time them against the test clock: the scan enable network itself, which the stagger select register drives
# from a falling edge of the delayed clock, and the setup of the scan inputs from the iq_d pads and of the chain
# 0 paths that pass from one clock domain to another through a lockup latch. Their hold checks stay, so that
# every endpoint keeps a check.
# Before scan insertion none of these pins exists yet.
set scan_enables [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == SCE"]
if {[llength $scan_enables] > 0} {
  set_false_path -to $scan_enables
}
set scan_inputs [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == SCD"]
if {[llength $scan_inputs] > 0} {
  set_false_path -setup -from [get_ports {iq_d[*]}] -to $scan_inputs
}
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_false_path -setup -through $lockup_outputs
}
# test_se reaches only the stagger select register, which is held clear in the functional mode. Its setup
# against the falling edge of the delayed clock stays, so that the path keeps a bound.
set_false_path -hold -from [get_ports test_se]
