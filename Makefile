LANES ?= 2
NUM_CORES ?= 8
PYTHON_EXE ?= python3

FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_BUILD = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/mpc_chip/base
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/mpc_chip/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(NUM_CORES) LANES=$(LANES)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: ci place-repair synth floorplan place cts route final gds ci-place check-floorplan test-check-floorplan \
  check-scan test-check-scan \
  cell-counts placed-image clean-flow

# FLOW STAGES
synth floorplan place cts route:
	$(ORFS) $@

final gds:
	$(ORFS) finish

# SETUP REPAIR OF THE PLACED DESIGN, A MEASUREMENT STAGE
place-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair

# CI THROUGH GLOBAL PLACEMENT
ci-place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-scan ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_SDC ?= $(CURDIR)/constraints/flow.sdc
IMAGE ?= $(CURDIR)/runs/img/placed.png
CHECK_LOG = $(basename $(ODB)).check.log
check-floorplan:
	env CHECK_ODB=$(ODB) FLOW_SDC=$(FLOW_SDC) LANES=$(LANES) \
	  $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl > $(CHECK_LOG) 2>&1; \
	  grep -E '^(ok|note|FAIL|FLOORPLAN)' $(CHECK_LOG); \
	  if awk '/^SDC READ BEGIN/,/^SDC READ END/' $(CHECK_LOG) | grep -E 'WARNING|ERROR|Error'; then \
	    echo "FAIL the constraints above match nothing or do not read"; exit 1; \
	  fi; \
	  grep -q '^FLOORPLAN CHECK PASS' $(CHECK_LOG)

# The check must reject a database whose macros are moved off their tiers.
test-check-floorplan:
	env CHECK_ODB=$(ODB) SPOILED_ODB=$(FLOW_BUILD)/spoiled.odb \
	  $(OPENROAD) $(CURDIR)/tests/flow/spoil_floorplan.tcl
	! $(MAKE) --no-print-directory check-floorplan ODB=$(FLOW_BUILD)/spoiled.odb

# SCAN CHAINS, TRACED IN THE DATABASE
check-scan:
	env CHECK_ODB=$(ODB) $(OPENROAD) $(CURDIR)/scripts/check_scan.tcl > $(basename $(ODB)).scan.log 2>&1; \
	  grep -E '^(ok|FAIL|SCAN)' $(basename $(ODB)).scan.log; \
	  grep -q '^SCAN CHECK PASS' $(basename $(ODB)).scan.log

# The check must reject a database in which one chain skips a flop.
test-check-scan:
	env CHECK_ODB=$(ODB) SPOILED_ODB=$(FLOW_BUILD)/spoiled_scan.odb \
	  $(OPENROAD) $(CURDIR)/tests/flow/spoil_scan.tcl
	! $(MAKE) --no-print-directory check-scan ODB=$(FLOW_BUILD)/spoiled_scan.odb

# SIZE BY LANE COUNT
cell-counts:
	for lanes in 2 3 4; do \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD)-lanes$$lanes \
	    NUM_CORES=$(NUM_CORES) LANES=$$lanes synth || exit 1; \
	done

placed-image:
	env CHECK_ODB=$(ODB) IMAGE=$(IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(CURDIR)/scripts/placed_image.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)

# CONTINUOUS INTEGRATION
SIGNOFF_CI = build/ci
ci:
	$(PYTHON_EXE) model/mpc_model.py
	$(PYTHON_EXE) model/gen_cases.py --check
	signoff run signoff/mpc.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_CI)/function
	$(MAKE) ci-place
	signoff run signoff/mpc.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(SIGNOFF_CI)/early
	$(MAKE) test-check-floorplan ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) test-check-scan ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
