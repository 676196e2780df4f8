SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/seq
RTL := $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODEL := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SRAM_CORE := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LIBERTY := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CORE_FILES := $(RTL)/mpc_pkg.sv $(filter-out $(RTL)/mpc_pkg.sv $(RTL)/mpc_chip.sv $(RTL)/mpc_test_ctrl.sv,$(wildcard $(RTL)/*.sv))
JOBS ?= 8
SIM := verilator --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style
LANES_SET := 2 3 4

# expect_pass LOG: the run printed PASS and no error
expect_pass = grep -q '^PASS' $(1) && ! grep -q '^ERROR\|^FAIL' $(1) || (cat $(1); echo "FAILED: $(1)"; exit 1)
# expect_fail LOG: a deliberately broken run must fail
expect_fail = grep -q '^FAIL' $(1) || (cat $(1); echo "NOT DETECTED: $(1)"; exit 1)

.PHONY: all lint slang test sequencer disc core selftest clean

all: lint slang test selftest

test: sequencer disc core

# LINT
lint:
	mkdir -p $(BUILD)
	python3 $(ROOT)/tests/unit/periph/kit_stubs.py $(BUILD)/kit
	verilator --lint-only -Wall $(RTL)/mpc_pipe_mul.sv --top-module mpc_pipe_mul
	for top in mpc_cm_disc mpc_sequencer; do \
	  verilator --lint-only -Wall -y $(RTL) +libext+.sv lint.vlt $(RTL)/mpc_pkg.sv $(RTL)/$$top.sv --top-module $$top || exit 1; \
	done
	verilator --lint-only -Wall -Wno-fatal -y $(BUILD)/kit -y $(RTL) +libext+.v+.sv lint.vlt $(RTL)/mpc_pkg.sv \
	  $(RTL)/mpc_core.sv --top-module mpc_core 2> $(BUILD)/lint_core.log
	grep '^%Warning' $(BUILD)/lint_core.log || true
	! grep -q '^%Error\|^%Warning[^:]*: [^:]*mpc_\(core\|sequencer\|cm_disc\|pipe_mul\)\.sv' $(BUILD)/lint_core.log

# READ_SLANG
slang:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/slang_mpc_core.log -p "read_liberty -lib $(LIBERTY); \
	  read_slang --ignore-assertions $(CORE_FILES) --top mpc_core; hierarchy -check -top mpc_core"

# SEQUENCER
$(BUILD)/seq%/Vtb_sequencer: tb_sequencer.sv $(RTL)/mpc_sequencer.sv $(RTL)/mpc_sync.sv $(RTL)/mpc_pkg.sv
	mkdir -p $(BUILD)
	$(SIM) -GLANES=$* --top-module tb_sequencer -Mdir $(BUILD)/seq$* $(RTL)/mpc_pkg.sv $(RTL)/mpc_sync.sv \
	  $(RTL)/mpc_sequencer.sv tb_sequencer.sv > $(BUILD)/seq$*.build.log

sequencer: $(foreach lanes,$(LANES_SET),$(BUILD)/seq$(lanes)/Vtb_sequencer)
	for lanes in $(LANES_SET); do \
	  $(BUILD)/seq$$lanes/Vtb_sequencer > $(BUILD)/sequencer_$$lanes.log; \
	  $(call expect_pass,$(BUILD)/sequencer_$$lanes.log); \
	done
	for seed in 1 2 3 4 5 6; do \
	  $(BUILD)/seq3/Vtb_sequencer +jitter_always +verilator+seed+$$seed > $(BUILD)/sequencer_jitter_$$seed.log; \
	  $(call expect_pass,$(BUILD)/sequencer_jitter_$$seed.log); \
	done

# DISCRIMINATOR
DISC_FILES := $(RTL)/mpc_pkg.sv $(RTL)/mpc_pipe_mul.sv $(RTL)/mpc_energy_shift.sv $(RTL)/mpc_recip_channel.sv \
	$(RTL)/mpc_recip.sv $(RTL)/mpc_cm_disc.sv

$(BUILD)/disc/disc_vectors.hex: gen_disc_vectors.py $(ROOT)/model/mpc_model.py
	mkdir -p $(BUILD)/disc
	python3 gen_disc_vectors.py $(BUILD)/disc

$(BUILD)/disc/obj/Vtb_cm_disc: tb_cm_disc.sv $(DISC_FILES)
	mkdir -p $(BUILD)/disc
	$(SIM) --top-module tb_cm_disc -Mdir $(BUILD)/disc/obj $(DISC_FILES) tb_cm_disc.sv > $(BUILD)/disc.build.log

disc: $(BUILD)/disc/obj/Vtb_cm_disc $(BUILD)/disc/disc_vectors.hex
	for lanes in $(LANES_SET); do \
	  for delay in 0 2 3; do \
	    $(BUILD)/disc/obj/Vtb_cm_disc +vectors=$(BUILD)/disc/disc_vectors.hex +lanes=$$lanes +delay=$$delay \
	      > $(BUILD)/disc_$${lanes}_$${delay}.log; \
	    $(call expect_pass,$(BUILD)/disc_$${lanes}_$${delay}.log); \
	  done; \
	done

# CORE
$(BUILD)/core%/Vtb_core: tb_core.sv $(CORE_FILES)
	mkdir -p $(BUILD)
	$(SIM) -GLANES=$* --top-module tb_core -Mdir $(BUILD)/core$* $(SRAM_MODEL) $(SRAM_CORE) $(CORE_FILES) \
	  tb_core.sv > $(BUILD)/core$*.build.log

core: $(foreach lanes,$(LANES_SET),$(BUILD)/core$(lanes)/Vtb_core)
	cd $(ROOT) && for lanes in $(LANES_SET); do \
	  for run in "+iq_phase_ps=0" "+iq_phase_ps=1000" "+iq_phase_ps=3617" "+iq_phase_ps=5000" "+iq_phase_ps=7233" \
	      "+iq_phase_ps=50000 +input_delay_ps=2000" "+iq_phase_ps=2500 +input_delay_ps=24000" \
	      "+event=bist" "+event=bist +event_slot=0" "+event=core_reset" "+event=core_reset +event_slot=1" \
	      "+event=core_reset +event_slot=15" "+event=iq_reset +iq_phase_ps=6000" "+event=iq_reset +event_slot=0"; do \
	    log=$(BUILD)/core_$${lanes}_$$(echo $$run | tr -c 'a-z0-9' '_').log; \
	    $(BUILD)/core$$lanes/Vtb_core +in=tests/cases/workload_in.hex +out=tests/cases/workload_out.hex +frames=64 \
	      $$run > $$log; \
	    $(call expect_pass,$$log); \
	    echo "LANES=$$lanes $$run: $$(grep -h 'latency\|frame_cycles' $$log | tr '\n' ' ')"; \
	  done; \
	done

# SELF-TEST OF THE CHECKS
# A corrupted expected word and a sequencer with a narrowed toggle window must both fail.
selftest: $(BUILD)/disc/obj/Vtb_cm_disc $(BUILD)/disc/disc_vectors.hex
	sed '100s/^\(........\) ......../\1 12345678/' $(BUILD)/disc/disc_vectors.hex > $(BUILD)/disc/broken.hex
	$(BUILD)/disc/obj/Vtb_cm_disc +vectors=$(BUILD)/disc/broken.hex > $(BUILD)/disc_broken.log
	$(call expect_fail,$(BUILD)/disc_broken.log)
	mkdir -p $(BUILD)/broken
	sed 's/assign window_hit = toggle_seen || toggle_edge;/assign window_hit = toggle_seen;/' $(RTL)/mpc_sequencer.sv \
	  > $(BUILD)/broken/mpc_sequencer.sv
	! cmp -s $(RTL)/mpc_sequencer.sv $(BUILD)/broken/mpc_sequencer.sv
	$(SIM) --top-module tb_sequencer -Mdir $(BUILD)/broken/obj $(RTL)/mpc_pkg.sv $(RTL)/mpc_sync.sv \
	  $(BUILD)/broken/mpc_sequencer.sv tb_sequencer.sv > $(BUILD)/broken.build.log
	$(BUILD)/broken/obj/Vtb_sequencer > $(BUILD)/sequencer_broken.log
	$(call expect_fail,$(BUILD)/sequencer_broken.log)

clean:
	rm -rf $(BUILD)
