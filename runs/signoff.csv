name,figure,value
mpc,bench_frame_cycles,232
mpc,bench_latency_cycles,513
mpc,cell_area_um2,1.54482e+06
mpc,core_area_um2,4.43157e+06
mpc,die_area_um2,8.21396e+06
mpc,excepted_endpoints,22761
mpc,exceptions,44
mpc,hold_slack_ns,0.014001
mpc,max_delays_ns,135.741
mpc,multicycles,23
mpc,period_ns,7.2338
mpc,power_mw,200.422
mpc,setup_slack_ns,0.468787
mpc,synth_cells,157158
mpc,timed_endpoints,75997
mpc,wire_length_um,4.91656e+06
mpc-bist-reset,bench_frame_cycles,232
mpc-bist-reset,bench_latency_cycles,513
mpc-bist-reset,cell_area_um2,1.54639e+06
mpc-bist-reset,core_area_um2,4.43258e+06
mpc-bist-reset,die_area_um2,8.21396e+06
mpc-bist-reset,excepted_endpoints,22743
mpc-bist-reset,exceptions,44
mpc-bist-reset,hold_slack_ns,0.021867
mpc-bist-reset,max_delays_ns,135.741
mpc-bist-reset,multicycles,23
mpc-bist-reset,period_ns,7.2338
mpc-bist-reset,power_mw,200.508
mpc-bist-reset,setup_slack_ns,0.111701
mpc-bist-reset,synth_cells,156720
mpc-bist-reset,timed_endpoints,75929
mpc-bist-reset,wire_length_um,5.01949e+06
