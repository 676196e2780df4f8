set constraints [file dirname [info script]]

# MODE PINS
# Shift holds test_mode and test_se high for the whole load and unload.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]

# The stagger select register takes test_se on a falling edge, so case analysis on the pad does not reach
# the group multiplexers. Through a shift it holds 1, so every multiplexer is held on its delayed input.
set_case_analysis 1 [get_pins {u_test_ctrl.gen_group*.u_stagger_mux.u_cell/S}]

# CLOCKS AND INTERFACES
source $constraints/test.sdc
source $constraints/common.sdc

# STAGGERED GROUP CLOCKS
# Each group clock is named at its multiplexer output, so that shift paths report by group. Its latency
# still comes from the test clock pad through the delay line. Synthesis removes the multiplexer of a group
# that no lane uses, so the groups are found by query.
set group_clocks {}
foreach mux_output [get_pins {u_test_ctrl.gen_group*.u_stagger_mux.u_cell/X}] {
  regexp {gen_group\[(\d+)\]} [get_full_name $mux_output] -> group
  set group_clock test_clk_g$group
  create_generated_clock -name $group_clock -source [get_ports clk] -master_clock test_clk -divide_by 1 $mux_output
  # The test clock stops at the loads of each multiplexer output, where its group clock takes over. Stopped at
  # the output itself, it would not reach the group clock's source pin, which would then lose the delay line.
  set_sense -type clock -stop_propagation -clocks [get_clocks test_clk] \
    [get_pins -of_objects [get_nets -of_objects $mux_output] -filter "direction == input"]
  set_clock_uncertainty -setup 1.2 [get_clocks $group_clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $group_clock]
  lappend group_clocks $group_clock
}

# IQ AND RING DOMAIN CLOCKS
# Through a shift the IQ and ring trees take the test clock from their own multiplexers. Each is named at its
# multiplexer output, so that the functional paths between the domains can be told from the shift paths below.
set domain_clocks {}
foreach {domain mux_output} {iq u_test_ctrl.u_iq_clk_mux.u_cell/X ring u_test_ctrl.u_ring_clk_mux.u_cell/X} {
  set domain_clock test_clk_$domain
  create_generated_clock -name $domain_clock -source [get_ports clk] -master_clock test_clk -divide_by 1 \
    [get_pins $mux_output]
  # The test clock stops at the loads of the multiplexer output, where the domain clock takes over.
  set_sense -type clock -stop_propagation -clocks [get_clocks test_clk] \
    [get_pins -of_objects [get_nets -of_objects [get_pins $mux_output]] -filter "direction == input"]
  set_clock_uncertainty -setup 1.2 [get_clocks $domain_clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $domain_clock]
  lappend domain_clocks $domain_clock
}

# TESTER PORTS
source $constraints/tester.sdc

# EXCLUSIONS
# Group 0 and the registers on test_clk itself see the undelayed clock alike. The IQ and ring domains meet
# the core only through the synchronizers and bounded crossings of the functional mode, so their functional
# inputs are cut from every other clock as well.
set shift_clocks [concat test_clk $group_clocks $domain_clocks]
foreach group_clock [concat $group_clocks $domain_clocks] {
  set own_clocks $group_clock
  if {$group_clock eq "test_clk_g0"} {
    lappend own_clocks test_clk
  }
  set other_clocks {}
  foreach clock $shift_clocks {
    if {$clock ni $own_clocks} {
      lappend other_clocks $clock
    }
  }
  set functional_inputs [get_pins -of_objects [all_registers -edge_triggered -clock $own_clocks] -filter "lib_pin_name == D"]
  # The scan enable selects the scan input of every scan flop throughout a shift, so the functional D pins
  # take nothing. Timed between staggered groups, a path from group 0 to group 3 would need the whole
  # stagger as hold, so these paths are cut between groups, and between a domain and the core.
  set_false_path -from [get_clocks $other_clocks] -to $functional_inputs
}
