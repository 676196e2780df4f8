include = "signoff/mpc.limits.toml"
name = "mpc"
design = "design.json"
patience = 4

# The stagger delay gates carry their slow-corner delay in simulation, so that a group clock that takes the
# delay line outside shift mode arrives late and the functional runs fail. The SRAM reports a MEN that is high
# next to a BIST_EN change, or on a functional port while BIST_EN is high, which mutant runs cannot see through
# the wrapper's assertion. The group clock muxes compare their select and edge time with the state that the
# stagger bench expects from the test pads.
[sim]
models = ["tb/sg13g2_dlygate4sd3_1.v", "tb/sram_2p_checked.v", "tb/sg13g2_mux2_2.v"]

# The chip bench keeps the test pads low. This bench enters shift and capture from the pads, so that the group
# clocks of shift mode are checked on the RTL.
[[extra_bench]]
top = "mpc_stagger_tb"
files = ["tb/mpc_stagger_tb.sv"]
plusargs = ["+test=stagger"]

# Release 1.3 is release 1.2's final database with the core ring's outer TopMetal2 edges moved by
# flow/eco_ring_space.tcl. Everything else is as in the functional configuration. The level keeps its name, so
# the record check holds release 1.3's figures to the record of release 1.2.
[vars]
variant = "ringspace"
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/mpc_chip/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/mpc_chip/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/mpc_chip/$variant/mpc_chip.gds"

# FROZEN
# Only the supply grid's top two metals and the cuts between them change. Every cell stays where it is, fill
# included, and every signal wire, supply rail and via below TopMetal1 is kept.
[frozen]
start = "$flow/results/ihp-sg13g2/mpc_chip/eco/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1"]
reason = "release 1.3 changes the core ring on TopMetal1, TopVia2 and TopMetal2 of release 1.2's final database"

# ECO TARGETS
# The change adds, removes, resizes and moves no cell and routes no signal net again. The one net whose wiring
# changes is VDD, the outer ring's net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1

# CORNERS
# The pad ring is timed with the kit's pad Liberty at the matching core supply.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_ring_do/pad", "u_pad_stat_*/pad", "u_pad_test_done/pad", "u_pad_test_fail/pad"]
reason = "every output pad drives the board's 10 pF, beyond the pad's own capacitance limit but inside its delay tables"

# SCAN
# The stagger select register takes test_se on the falling edge of group 3's delayed clock, after the last
# group's shift edge, so that a change of test_se can neither add nor remove a shift edge in any group.
[[timing.offset]]
name = ["u_test_ctrl.scan_enable*"]
reason = "the stagger select register is clocked at the end of the stagger delay line by design: it samples test_se on the falling edge of group 3's delayed clock, after every group has shifted"

[[inserted]]
hold = { test_mode = 0, test_se = 0 }
stage = "layout"
reason = "scan flops and chains are inserted by the flow; with both test pads low the stagger select register holds every scan enable low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; each is open while its launching clock is low and holds through the high phase"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the pad reset asserts at once and is released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["test_mbist"]
modes = ["func", "bist"]
reason = "the BIST request pad is an asynchronous level, synchronized in the sequencer before its edge is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_iq_port.toggle*"]
reason = "the frame toggle changes once per input frame and is synchronized into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sequencer.hold_req*", "u_core.u_iq_port.ack_iq*"]
reason = "the BIST hold request and its acknowledge are levels, each synchronized into the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request*", "u_core.u_ring.acknowledge*"]
reason = "the ring handshake toggles, each synchronized into the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.pulse_sent*", "u_core.u_ring.status_core*"]
reason = "held with the handshake: each word is stable from its toggle until the acknowledge returns, and is taken only when the synchronized toggle differs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.control*"]
reason = "the soft reset levels are synchronized by the core and IQ reset logic"

[[crossing]]
scheme = "other"
from = ["u_core.u_iq_port.u_buffer.u_sram"]
reason = "the input buffer's port A read data is taken only by the BIST comparator on the core clock, and only while the macro runs on its BIST clock; port A is never read on iq_clk"

# DECKS
# The kit's extra DRC rules run on one core and take over an hour on this 2.76 mm die; sign-off's release bars
# leave them out for a design of over 10,000 cells, and so does this configuration.
[decks]
extra_rules = false
