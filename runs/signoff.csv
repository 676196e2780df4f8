name,figure,value
mpc,bench_frame_cycles,232
mpc,bench_latency_cycles,513
mpc,cell_area_um2,1.5305e+06
mpc,core_area_um2,3.99284e+06
mpc,die_area_um2,7.6176e+06
mpc,excepted_endpoints,22741
mpc,exceptions,44
mpc,hold_slack_ns,0.047863
mpc,max_delays_ns,135.741
mpc,multicycles,23
mpc,period_ns,7.2338
mpc,power_mw,201.568
mpc,setup_slack_ns,-0.60394
mpc,synth_cells,156870
mpc,timed_endpoints,75926
mpc,wire_length_um,5.28941e+06
