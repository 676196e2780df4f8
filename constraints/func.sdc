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
# carry nothing in this mode. The shift and capture modes time them. Within each clock the scan input checks
# are cut; between clocks the crossing bounds stay, and the iq_d pads, which reach the first flop of each chain,
# keep a loose bound so that no path is left unconstrained. The bound is one iq_clk period, since each scan input
# passes the delay line that shift mode needs (up to 13 stagger cells and their hold buffers) after its 24 ns
# input delay.
set scan_inputs [get_pins -of_objects [all_registers] -filter "lib_pin_name == SCD"]
foreach clock {core_clk iq_clk ring_clk} {
  set own_inputs [get_pins -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SCD"]
  set_false_path -from [get_clocks $clock] -to $own_inputs
}
# The pads' core-side pins name these paths, not the ports: an input port that an exception names counts as
# asynchronous at sign-off's crossing check, and iq_d carries data synchronous to iq_clk.
set iq_pad_outputs [get_pins {u_pad_iq_d_*/p2c}]
set_max_delay 108.507 -through $iq_pad_outputs -to $scan_inputs
set_false_path -hold -through $iq_pad_outputs -to $scan_inputs
# Chain 0 passes from the iq_clk tree to the ring_clk tree, and from the ring_clk tree to group 0, through
# lockup latches. No crossing bound covers iq_clk to ring_clk, since no functional path goes that way, so the
# latch to scan input path would be timed as if the two clocks shared an edge. The scan input is not selected
# here; the path keeps a crossing bound of one core clock period from the launching edge, and its hold check.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_max_delay -ignore_clock_latency 7.2338 -through $lockup_outputs
}
