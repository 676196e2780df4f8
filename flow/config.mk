FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

export FLOW_DIR_PROJECT = $(FLOW_DIR)
export DESIGN_NAME = mpc_chip
export DESIGN_NICKNAME ?= mpc_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/mpc_pkg.sv \
  $(filter-out %/mpc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export LANES ?= 2
export VERILOG_TOP_PARAMS ?= LANES $(LANES)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The weakest buffer is left out: in run 10 sg13g2_buf_1 cells drove 200 to 300 fF of routed wire (1.4 ns).
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_buf_1

# MACROS AND PADS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
export CORE_UTILIZATION_TARGET ?= 53
# Run 10 grew the cells 1.47 times from synthesis (buffers removed) to the final database.
export CELL_AREA_GROWTH ?= 1.47
export CORE_TO_PAD_GAP = 60
export PADS_PER_SIDE = 21
export PAD_GAP_MIN = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_HALO = 40
export SPINE_MIN = 100
export TIER_CHANNEL = 20
export BAND_MIN = 100
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export MACRO_ROW_HALO = 4
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Scan flops replace plain flops before the grid is built (scan.tcl).
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export PDN_RING_WIDTH = 10.0
export SRAM

# PLACEMENT
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY ?= 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven, with the out_clk source net held while the placer runs (pre_global_place.tcl).
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
# Chains are stitched by location after global placement (scan.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# Drivers keep a fifth of their slew and capacitance limits in hand, since sign-off's extraction of run 10
# gave routed nets more load than the flow's estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 0.05
# With the fitted layer RC, the global-route estimate of run 10's base database read setup 0.13 ns kinder than
# sign-off's extraction on average over its 118 failing endpoints (standard deviation 0.49 ns). Repair aims at
# the mean error and half the spread above zero (RC correlation run record).
export SETUP_SLACK_MARGIN ?= 0.35

# WIRE RC
# Per-layer resistance and capacitance fitted to sign-off's extraction of run 10's base database
# (scripts/layer_rc_fit.tcl), in place of the platform's figures, for every estimate the flow makes.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ROUTING
# Decoupling cells take the free sites before detailed routing (decap.tcl), fill cells what is left after it.
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
