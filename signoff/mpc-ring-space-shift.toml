include = "signoff/mpc.limits.toml"
design = "design-shift.json"
patience = 4

# FILES
# Release 1.3's database; files, corners, macros and modes are those of its functional configuration and change
# with it.
[vars]
variant = "ringspace"
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/mpc_chip/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/mpc_chip/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/mpc_chip/$variant/mpc_chip.gds"

# POWER
# The window holds the random loads only, without the reset and the entry into shift mode.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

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
