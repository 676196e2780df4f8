SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane
RTL := $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODEL := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SRAM_CORE := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
OWN := mpc_pipe_mul mpc_cmac mpc_energy_shift mpc_recip_channel mpc_recip mpc_lane
SOURCES := $(RTL)/mpc_pkg.sv $(addprefix $(RTL)/,$(addsuffix .sv,$(OWN))) $(RTL)/mpc_sram_2p.sv
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
LANE_COUNTS := 2 3 4
JOBS ?= 8
VERILATOR := verilator --binary --timing --assert -j $(JOBS) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	--top-module lane_tb

.PHONY: all lint slang test clean

all: lint slang test

# LINT
# The package's shared constants are not all used by one unit, and the kit's SRAM model is waived in kit.vlt.
lint:
	for top in $(OWN); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -DFUNCTIONAL kit.vlt $(SOURCES) $(SRAM_MODEL) $(SRAM_CORE) \
	    --top-module $$top || exit 1; \
	done

# READ_SLANG
slang:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/slang.log -p "$(foreach lib,$(LIBERTY),read_liberty -lib $(lib);) \
	  read_slang --ignore-assertions $(SOURCES) --top mpc_lane; hierarchy -check -top mpc_lane"
	yosys -q -l $(BUILD)/slang_recip.log -p "read_slang $(SOURCES) --top mpc_recip; hierarchy -check -top mpc_recip"

# SIMULATION
# Every lane count runs the same vectors and prints the measured recurrence. A run with one changed expected
# word must fail, and so must a run that bounds the recurrence at 13 cycles.
test:
	mkdir -p $(BUILD)
	python3 make_vectors.py $(BUILD)/vectors.hex
	python3 make_vectors.py --corrupt $(BUILD)/vectors_corrupt.hex
	for lanes in $(LANE_COUNTS); do \
	  $(VERILATOR) -GLANES=$$lanes -Mdir $(BUILD)/obj_$$lanes lane_tb.sv $(SOURCES) $(SRAM_MODEL) $(SRAM_CORE) \
	    > $(BUILD)/build_$$lanes.log 2>&1 || { cat $(BUILD)/build_$$lanes.log; exit 1; }; \
	  $(BUILD)/obj_$$lanes/Vlane_tb +vectors=$(BUILD)/vectors.hex > $(BUILD)/run_$$lanes.log 2>&1; \
	  grep 'lane unit test\|recurrence\|passed\|FAIL' $(BUILD)/run_$$lanes.log | head -n 20; \
	  grep -q '^[1-9][0-9]* passed, 0 failed' $(BUILD)/run_$$lanes.log || { echo "FAILED: $$lanes lanes"; exit 1; }; \
	done
	! $(BUILD)/obj_3/Vlane_tb +vectors=$(BUILD)/vectors_corrupt.hex > $(BUILD)/run_corrupt.log 2>&1
	grep -q '^FAIL .*stream 7 y' $(BUILD)/run_corrupt.log || { cat $(BUILD)/run_corrupt.log; echo "NOT DETECTED"; exit 1; }
	echo "changed expected word detected"
	! $(BUILD)/obj_3/Vlane_tb +vectors=$(BUILD)/vectors.hex +recurrence_limit=13 > $(BUILD)/run_limit.log 2>&1
	grep -q '^FAIL .*recurrence of 14 cycles, above 13' $(BUILD)/run_limit.log || { cat $(BUILD)/run_limit.log; echo "NOT DETECTED"; exit 1; }
	echo "recurrence above a bound of 13 detected"

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/*.log $(BUILD)/vectors*.hex
