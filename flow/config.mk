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
export DONT_USE_CELLS = sg13g2_IOPad*

# MACROS AND PADS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
export CORE_UTILIZATION_TARGET ?= 53
export CELL_AREA_GROWTH ?= 1.25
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
# Timing-driven placement aborts in its rebuffering (sta::RequiredCmp) on this
# design, so repair_design after placement does the buffering.
export GPL_TIMING_DRIVEN = 0
# Chains are stitched by location after global placement (scan.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 0.05
# Global-route estimates read setup 1.1 ns better than extraction did in run 7, so repair aims above zero.
export SETUP_SLACK_MARGIN ?= 0.2

# ROUTING
# Fill cells only. The kit lists decoupling cells among its fill cells; this flow leaves them out.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
