kind = "block"
kit = "ihp-sg13g2"
cells = 160000                     # twice the trial synthesis at two lanes (about 80,000)

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the heavier workload; drop is linear in load

[routing]
# Pad connections may use TopMetal1 and TopMetal2, and every pad port is a TopMetal2 bond pad.
# Signal wiring on Metal1 to Metal5 is held by the project's own check of the routed database.
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# CLOCKS
# Setup uncertainty is 3% of each clock's period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.2338                 # 138.24 MHz
uncertainty_ns = [0.05, 0.217]

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "bist"]
period_ns = 57.8704                # core/8, 17.28 MHz
uncertainty_ns = [0.05, 1.736]

[[timing.clock]]
name = ["iq_clk"]
modes = ["func", "bist"]
period_ns = 108.507                # 9.216 MHz
uncertainty_ns = [0.05, 3.255]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 100.0                  # 10 MHz
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["test_clk*"]
modes = ["shift", "capture"]
period_ns = 40.0                   # 25 MHz from the core clock pad
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["iq_d*"]
modes = ["func", "bist"]
input_ns = [2.0, 24.0]             # from each iq_clk edge
both_edges = true

[[timing.port]]
name = ["iq_frame", "iq_valid"]
modes = ["func", "bist"]
input_ns = [2.0, 24.0]

[[timing.port]]
name = ["out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 26.0]            # before each out_clk rising edge
load_ff = 10000.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
load_ff = 10000.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]             # tester timing, 40% of the 40 ns cycle
output_ns = [0.0, 16.0]
load_ff = 10000.0

[[timing.port]]
name = ["*"]
load_ff = 10000.0                  # every output pad sees the board's 10 pF

# GOALS
[[goal]]
figure = "bench_frame_cycles"      # FIGURE frame_cycles: busiest sample period, in core cycles
max = 240

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: west pad to east pad, in core cycles
max = 960

[[goal]]
figure = "die_area_um2"            # 53% of run 10's 2.30 mm2 of cells and macros is a 2,084 um core, 2,846 um die; 2.5% for closure's cells
max = 8300000.0
