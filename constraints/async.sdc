# ASYNCHRONOUS INPUTS
# The pad reset and the BIST request pad are taken through synchronizers in every domain that reads them,
# so their paths are bounded to one core cycle and have no hold check.
set async_inputs [get_ports {rst_n test_mbist}]
set_max_delay -ignore_clock_latency 7.2338 -from $async_inputs
set_false_path -hold -from $async_inputs

# STATUS AND BIST RESULT LEVELS
# Lock, alarm and the BIST result are static levels that the board reads at leisure, so their paths to
# the pads are bounded instead of timed against a board clock.
set status_outputs [get_ports {stat_lock stat_alarm test_done test_fail}]
set_max_delay 20.0 -to $status_outputs
set_false_path -hold -to $status_outputs
