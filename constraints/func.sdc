set constraints [file dirname [info script]]


# STAGGER SELECT REGISTER
# Found before any case analysis, which would stop the search at the multiplexers' select pins.
set stagger_register {}
set stagger_start [get_fanin -flat -startpoints_only -to [get_pins {u_test_ctrl.gen_group[0].u_stagger_mux.u_cell/S}]]
foreach cell [get_cells -of_objects $stagger_start] {
  if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
    lappend stagger_register $cell
  }
}
if {[llength $stagger_register] != 1} {
  error "expected one register driving the stagger multiplexers, found [llength $stagger_register]"
}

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

# SCAN ENABLE
# The stagger select register drives the group multiplexers' select pins. It is held clear while test_mode is
# low, so its output, the scan enable of every scan flop, is held low as well.
set_case_analysis 0 [get_pins -of_objects $stagger_register -filter "direction == output"]

# The scan flops check their scan inputs whatever the scan enable, which is held low here, so the chains
# carry nothing in this mode. The shift and capture modes time them.
set_false_path -to [get_pins -of_objects [all_registers] -filter "lib_pin_name == SCD"]
