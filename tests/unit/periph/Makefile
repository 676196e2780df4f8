# Unit tests of the SRAM wrapper, memory BIST, test control and chip top.
SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/periph
RTL := $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODEL := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SRAM_CORE := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IVERILOG := iverilog -g2012 -DFUNCTIONAL
JOBS ?= 8
OWN := mpc_sync mpc_clk_mux mpc_scan_mux mpc_clk_delay mpc_sram_2p mpc_mbist mpc_test_ctrl
CHIP_FILES := $(RTL)/mpc_pkg.sv $(filter-out $(RTL)/mpc_pkg.sv,$(wildcard $(RTL)/*.sv))
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# expect_pass LOG: the run printed PASS and no assertion error
expect_pass = grep -q '^PASS' $(1) && ! grep -qi 'error\|^FAIL' $(1) || (cat $(1); echo "FAILED: $(1)"; exit 1)
# expect_error LOG PATTERN: a deliberate breach must be reported
expect_error = grep -q '$(2)' $(1) || (cat $(1); echo "NOT DETECTED: $(1)"; exit 1)

.PHONY: all lint slang test test-sram test-sram-model test-mbist test-test-ctrl test-chip clean

all: lint slang test

$(BUILD)/stubs/.done: kit_stubs.py
	python3 kit_stubs.py $(BUILD)/stubs
	touch $@

# LINT
# The chip takes the core's waivers, since it holds the core.
lint: $(BUILD)/stubs/.done
	for top in $(OWN); do \
	  verilator --lint-only -Wall -y $(BUILD)/stubs -y $(RTL) +libext+.v+.sv $(RTL)/$$top.sv \
	    --top-module $$top || exit 1; \
	done
	verilator --lint-only -Wall -y $(BUILD)/stubs -y $(RTL) +libext+.v+.sv $(ROOT)/tests/unit/seq/lint.vlt \
	  $(RTL)/mpc_pkg.sv $(RTL)/mpc_chip.sv --top-module mpc_chip

# READ_SLANG
slang:
	mkdir -p $(BUILD)
	for top in $(OWN); do \
	  yosys -q -l $(BUILD)/slang_$$top.log -p "$(foreach lib,$(LIBERTY),read_liberty -lib $(lib);) \
	    read_slang $(foreach module,$(OWN),$(RTL)/$(module).sv) --top $$top; hierarchy -check -top $$top" || exit 1; \
	done
	yosys -q -l $(BUILD)/slang_mpc_chip.log -p "$(foreach lib,$(LIBERTY),read_liberty -lib $(lib);) \
	  read_slang $(CHIP_FILES) --top mpc_chip; hierarchy -check -top mpc_chip"

# SIMULATION
test: test-sram test-sram-model test-mbist test-test-ctrl test-chip

test-sram:
	mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_sram_2p.vvp tb_sram_2p.sv $(RTL)/mpc_sram_2p.sv $(SRAM_MODEL) $(SRAM_CORE)
	vvp -n $(BUILD)/tb_sram_2p.vvp > $(BUILD)/tb_sram_2p.log
	$(call expect_pass,$(BUILD)/tb_sram_2p.log)
	vvp -n $(BUILD)/tb_sram_2p.vvp +breach_before > $(BUILD)/tb_sram_2p_before.log
	$(call expect_error,$(BUILD)/tb_sram_2p_before.log,MEN active within two cycles before)
	vvp -n $(BUILD)/tb_sram_2p.vvp +breach_after > $(BUILD)/tb_sram_2p_after.log
	$(call expect_error,$(BUILD)/tb_sram_2p_after.log,MEN active within two cycles after)

# The same runs on the benches' SRAM model, whose pin checks must report both breaches too, and the BIST MEN
# three edges from a BIST_EN change that only the model's check of the specification's rule reports
BENCH_SRAM_MODEL := $(ROOT)/tb/sram_2p_checked.v

test-sram-model:
	mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_sram_model.vvp tb_sram_2p.sv $(RTL)/mpc_sram_2p.sv $(BENCH_SRAM_MODEL) $(SRAM_CORE)
	vvp -n $(BUILD)/tb_sram_model.vvp > $(BUILD)/tb_sram_model.log
	$(call expect_pass,$(BUILD)/tb_sram_model.log)
	vvp -n $(BUILD)/tb_sram_model.vvp +breach_before > $(BUILD)/tb_sram_model_before.log
	$(call expect_error,$(BUILD)/tb_sram_model_before.log,BENCH FAIL.*u_quiet_a: MEN 1 at the first A_CLK edge after)
	vvp -n $(BUILD)/tb_sram_model.vvp +breach_after > $(BUILD)/tb_sram_model_after.log
	$(call expect_error,$(BUILD)/tb_sram_model_after.log,BENCH FAIL.*u_quiet_a: MEN 1 at an edge of A_CLK while)
	vvp -n $(BUILD)/tb_sram_model.vvp +breach_bist_before > $(BUILD)/tb_sram_model_bist_before.log
	$(call expect_error,$(BUILD)/tb_sram_model_bist_before.log,BENCH FAIL.*u_bist_quiet_a: BIST MEN 100 at the last three)
	vvp -n $(BUILD)/tb_sram_model.vvp +breach_bist_after > $(BUILD)/tb_sram_model_bist_after.log
	$(call expect_error,$(BUILD)/tb_sram_model_bist_after.log,BENCH FAIL.*u_bist_quiet_b: BIST MEN 1 at B_BIST_CLK edge 3 after)

# Each run: name, macro, address, bit, stuck value, plusargs
MBIST_RUNS := \
	clean:none \
	lane1_e:4:55:13:1:+expect_map=010 \
	lane0_r:0:128:7:1:+expect_map=001 \
	input_buffer:9:0:0:0:+expect_map=200 \
	input_buffer_left_out:9:0:0:0:+no_iq \
	output_buffer:10:255:31:0:+expect_map=400

test-mbist:
	mkdir -p $(BUILD)
	python3 faulty_model.py $(BUILD)/sram_core_faulty.v
	for run in $(MBIST_RUNS); do \
	  name=$${run%%:*}; fields=$${run#*:}; \
	  if [ "$$fields" = none ]; then defines=""; plusargs=""; else \
	    IFS=: read macro address bit value plusargs <<< "$$fields"; \
	    defines="-DFAULT_MACRO=$$macro -DFAULT_ADDRESS=$$address -DFAULT_BIT=$$bit -DFAULT_VALUE=$$value"; \
	  fi; \
	  $(IVERILOG) $$defines -o $(BUILD)/tb_mbist_$$name.vvp tb_mbist.sv $(RTL)/mpc_mbist.sv \
	    $(RTL)/mpc_sram_2p.sv $(SRAM_MODEL) $(BUILD)/sram_core_faulty.v || exit 1; \
	  vvp -n $(BUILD)/tb_mbist_$$name.vvp $$plusargs > $(BUILD)/tb_mbist_$$name.log; \
	  grep -q '^PASS' $(BUILD)/tb_mbist_$$name.log && ! grep -qi 'error\|^FAIL' $(BUILD)/tb_mbist_$$name.log \
	    || { cat $(BUILD)/tb_mbist_$$name.log; echo "FAILED: $$name"; exit 1; }; \
	  echo "$$name: $$(grep 'BIST took' $(BUILD)/tb_mbist_$$name.log | tr '\n' ' ')"; \
	done
	# The same fault without its expected map must fail the run
	$(IVERILOG) -DFAULT_MACRO=4 -DFAULT_ADDRESS=55 -DFAULT_BIT=13 -DFAULT_VALUE=1 \
	  -o $(BUILD)/tb_mbist_missed.vvp tb_mbist.sv $(RTL)/mpc_mbist.sv $(RTL)/mpc_sram_2p.sv \
	  $(SRAM_MODEL) $(BUILD)/sram_core_faulty.v
	vvp -n $(BUILD)/tb_mbist_missed.vvp > $(BUILD)/tb_mbist_missed.log
	$(call expect_error,$(BUILD)/tb_mbist_missed.log,^FAIL map 0010)
	# A controller whose BIST_EN falls one edge after a reset, and one without the reset hold, must fail
	mkdir -p $(BUILD)/mutants
	sed "s/assign men_quiet = men_history == '0;/assign men_quiet = 1'b1;/" $(RTL)/mpc_mbist.sv \
	  > $(BUILD)/mutants/mpc_mbist_quiet.sv
	sed "s/reset_hold <= enable_recent \&\& !out_of_reset;/reset_hold <= 1'b0;/" $(RTL)/mpc_mbist.sv \
	  > $(BUILD)/mutants/mpc_mbist_hold.sv
	for mutant in quiet hold; do \
	  ! cmp -s $(RTL)/mpc_mbist.sv $(BUILD)/mutants/mpc_mbist_$$mutant.sv || exit 1; \
	  $(IVERILOG) -o $(BUILD)/tb_mbist_$$mutant.vvp tb_mbist.sv $(BUILD)/mutants/mpc_mbist_$$mutant.sv \
	    $(RTL)/mpc_sram_2p.sv $(SRAM_MODEL) $(BUILD)/sram_core_faulty.v || exit 1; \
	  vvp -n $(BUILD)/tb_mbist_$$mutant.vvp > $(BUILD)/tb_mbist_$$mutant.log; \
	done
	$(call expect_error,$(BUILD)/tb_mbist_quiet.log,^FAIL .*BIST_EN changed with BIST MEN)
	$(call expect_error,$(BUILD)/tb_mbist_hold.log,^FAIL .*datapath reset released with BIST_EN)

test-test-ctrl:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_test_ctrl.vvp tb_test_ctrl.sv $(RTL)/mpc_test_ctrl.sv $(RTL)/mpc_sync.sv \
	  $(RTL)/mpc_clk_mux.sv $(RTL)/mpc_clk_delay.sv timed_cells.v
	vvp -n $(BUILD)/tb_test_ctrl.vvp > $(BUILD)/tb_test_ctrl.log
	$(call expect_pass,$(BUILD)/tb_test_ctrl.log)
	vvp -n $(BUILD)/tb_test_ctrl.vvp +bypass > $(BUILD)/tb_test_ctrl_bypass.log
	$(call expect_error,$(BUILD)/tb_test_ctrl_bypass.log,had 2 edges in one period)

# The kit's pad models declare the pad pin inout, which Verilator rejects on an input port unless
# ASSIGNIN is waived.
test-chip:
	mkdir -p $(BUILD)/chip_obj
	verilator --binary --timing -j $(JOBS) --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD -Wno-ASSIGNIN --top-module tb_chip_bist -Mdir $(BUILD)/chip_obj tb_chip_bist.sv \
	  $(CHIP_FILES) timed_cells.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(SRAM_MODEL) $(SRAM_CORE) \
	  > $(BUILD)/tb_chip_bist_build.log
	$(BUILD)/chip_obj/Vtb_chip_bist > $(BUILD)/tb_chip_bist.log
	$(call expect_pass,$(BUILD)/tb_chip_bist.log)
	$(BUILD)/chip_obj/Vtb_chip_bist +breach > $(BUILD)/tb_chip_bist_breach.log 2>&1 || true
	$(call expect_error,$(BUILD)/tb_chip_bist_breach.log,MEN active within two cycles)

clean:
	rm -rf $(BUILD)/stubs $(BUILD)/mutants $(BUILD)/*.vvp $(BUILD)/*.log
