LANES ?= 2
NUM_CORES ?= 8
PYTHON_EXE ?= python3

FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_BUILD = $(CURDIR)/build/flow
RESULTS_ROOT = $(FLOW_BUILD)/results/ihp-sg13g2/mpc_chip
FLOW_RESULTS = $(RESULTS_ROOT)/base
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/mpc_chip/base
# The routed-database ECO's first round writes release 1.2's final database.
ECO_RESULTS = $(RESULTS_ROOT)/eco
# Release 1.3's supply ECO on release 1.2's final database writes the variant of the chip that ships.
RING_VARIANT = ringspace
RING_RESULTS = $(RESULTS_ROOT)/$(RING_VARIANT)
# The database that the finished GDS, the own checks and the hand-off views take, and the sign-off
# configurations and output folders that go with it. Release 1.2's targets name their own.
CHECK_RESULTS ?= $(RING_RESULTS)
SIGNOFF_CONFIG ?= signoff/mpc-ring-space.toml
SIGNOFF_VARIANT ?= $(RING_VARIANT)
SHIFT_CONFIG ?= signoff/mpc-ring-space-shift.toml
SIGNOFF_OUT ?= build/signoff/mpc-ring-space
SHIFT_OUT ?= build/signoff/mpc-ring-space-shift
RELEASE_1_2 = CHECK_RESULTS=$(ECO_RESULTS) SIGNOFF_CONFIG=signoff/mpc.toml SHIFT_CONFIG=signoff/mpc-shift.toml \
  SIGNOFF_VARIANT=eco SIGNOFF_OUT=build/signoff/mpc SHIFT_OUT=build/signoff/mpc-shift
STAMP = @echo "STAGE $@ $$(date -u +%Y-%m-%dT%H:%M:%SZ)"
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(NUM_CORES) LANES=$(LANES)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: signoff-1.2 ring-space-gds tm2-space test-tm2-space ci place-repair synth floorplan place cts route final eco eco-signoff eco-signoff-stages signoff-run signoff-configs own-checks-db own-checks-antenna own-checks-ir eco2 gds gds-finish ci-place check-floorplan test-check-floorplan \
  check-scan test-check-scan handoff signoff own-checks test-check-gds check-route-layers test-check-route-layers \
  utilization pinout check-pinout antenna-strict test-antenna-strict handoff-readback test-handoff-readback ir-maps bist-netlist \
  cell-counts placed-image routed-image clean-flow

# FLOW STAGES
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish
	env ECO_ODB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD) $(CURDIR)/flow/eco_supplies.tcl

# ROUTED-DATABASE ECO
# Sign-off extracts the routed database's parasitics, on which flow/eco_timing.tcl repairs it in two sessions
# of one corner each (setup and slew at the slow corner, then hold at the fast one), and flow/eco_antenna.tcl puts
# a diode beside each gate input that the antenna checker still names; the flow's final report and GDS steps then
# continue in a variant of its own. A second round (eco2) repairs the first round's database on its own
# extraction, which gives the first round's new nets their wires; it is not yet part of the GDS.
# $(1): the variant repaired, $(2): the variant written
define eco_round
	signoff run signoff/mpc.toml -D variant=$(1) -D flow=$(FLOW_BUILD) --only parasitics -j $(NUM_CORES) \
	  --out $(FLOW_BUILD)/parasitics/$(2)
	mkdir -p $(RESULTS_ROOT)/$(2)
	cd $(RESULTS_ROOT)/$(1) && cp 6_1_fill.sdc scan_chains.txt sram_clocks.txt $(RESULTS_ROOT)/$(2)/
	env ECO_PASS=setup ECO_IN_ODB=$(RESULTS_ROOT)/$(1)/6_final.odb ECO_SPEF_DIR=$(FLOW_BUILD)/parasitics/$(2)/parasitics \
	  $(ORFS) FLOW_VARIANT=$(2) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_setup
	test -f $(RESULTS_ROOT)/$(2)/6_eco_setup.odb
	env ECO_PASS=hold ECO_IN_ODB=$(RESULTS_ROOT)/$(2)/6_eco_setup.odb ECO_SPEF_DIR=$(FLOW_BUILD)/parasitics/$(2)/parasitics \
	  $(ORFS) FLOW_VARIANT=$(2) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_hold
	test -f $(RESULTS_ROOT)/$(2)/6_1_fill.odb
	mv $(RESULTS_ROOT)/$(2)/6_1_fill.odb $(RESULTS_ROOT)/$(2)/6_eco_hold.odb
	env ECO_IN_ODB=$(RESULTS_ROOT)/$(2)/6_eco_hold.odb \
	  $(ORFS) FLOW_VARIANT=$(2) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_6_eco_antenna
	test -f $(RESULTS_ROOT)/$(2)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(2) do-6_report
	$(ORFS) FLOW_VARIANT=$(2) do-gds
	env ECO_ODB=$(RESULTS_ROOT)/$(2)/6_final.odb $(OPENROAD) $(CURDIR)/flow/eco_supplies.tcl
endef

eco: final
	$(call eco_round,base,eco)

# ECO FROM SIGN-OFF'S FIGURES
# Sign-off's slack and electrical groups on the ECO database (an --only run, so no sign-off) give the hold
# endpoints and capacitance pins that the ECO's own view missed; flow/eco_signoff.tcl repairs them on its
# database, the antenna stage follows, and the final report and GDS steps run again.
# That run is expected to give SIGNOFF FAIL (exit 1) when misses remain; only an error (exit 2) or missing
# tables stop the chain. eco-signoff-stages continues from its tables.
SIGNOFF_ECO = $(FLOW_BUILD)/signoff-eco
eco-signoff: eco
	status=0; signoff run signoff/mpc.toml -D flow=$(FLOW_BUILD) --only slack,electrical -j $(NUM_CORES) \
	  --out $(SIGNOFF_ECO) || status=$$?; test $$status -le 1
	test -s $(SIGNOFF_ECO)/report.json && test -d $(SIGNOFF_ECO)/timing
	$(MAKE) eco-signoff-stages

eco-signoff-stages:
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_timing.odb
	env ECO_IN_ODB=$(ECO_RESULTS)/6_eco_timing.odb ECO_SIGNOFF=$(SIGNOFF_ECO) \
	  $(ORFS) FLOW_VARIANT=eco CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_signoff.tcl RUN_LOG_NAME_STEM=5_7_eco_signoff
	test -f $(ECO_RESULTS)/6_eco_signoff.odb
	env ECO_IN_ODB=$(ECO_RESULTS)/6_eco_signoff.odb \
	  $(ORFS) FLOW_VARIANT=eco CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_8_eco_antenna
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	env ECO_ODB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) $(CURDIR)/flow/eco_supplies.tcl

eco2: eco
	$(call eco_round,eco,eco2)

# RELEASE 1.3: CORE RING SPACING ON TOPMETAL2
# Release 1.2's RTL, flow scripts and database stay as they are. flow/eco_ring_space.tcl moves the outer edges of
# the core ring on its final database, and the flow's final report and GDS steps continue in a variant of their
# own. No signal net is routed, so the thread count does not change the result.
ring-space-gds:
	$(STAMP)
	test -f $(ECO_RESULTS)/6_final.odb
	mkdir -p $(RING_RESULTS)
	cd $(ECO_RESULTS) && cp 6_1_fill.sdc scan_chains.txt sram_clocks.txt $(RING_RESULTS)/
	env ECO_IN_ODB=$(ECO_RESULTS)/6_final.odb \
	  $(ORFS) FLOW_VARIANT=$(RING_VARIANT) CORNERS=fast run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_ring_space.tcl RUN_LOG_NAME_STEM=5_9_eco_ring_space
	test -f $(RING_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(RING_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(RING_VARIANT) do-gds
	env ECO_ODB=$(RING_RESULTS)/6_final.odb $(OPENROAD) $(CURDIR)/flow/eco_supplies.tcl
	$(MAKE) gds-finish CHECK_RESULTS=$(RING_RESULTS)
	$(STAMP)

# FINISHED GDS
# Seal ring, metal and front-end fill, and the pad port labels on the flow's GDS.
CHIP_GDS = $(CHECK_RESULTS)/mpc_chip.gds
KLAYOUT_KIT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
gds: eco-signoff
	$(MAKE) gds-finish $(RELEASE_1_2)

gds-finish:
	$(STAMP)
	$(KLAYOUT_KIT) -r scripts/gds_finish.py -rd in_gds=$(CHECK_RESULTS)/6_final.gds \
	  -rd in_def=$(CHECK_RESULTS)/6_final.def -rd out_gds=$(CHIP_GDS)
	$(KLAYOUT_KIT) -r scripts/gds_finish.py -rd check_gds=$(CHIP_GDS) -rd in_def=$(CHECK_RESULTS)/6_final.def

# The check must reject a finished GDS with a label, bond pad, seal ring or fill spoiled.
test-check-gds:
	$(PYTHON_EXE) tests/gds/spoil_gds.py $(CHIP_GDS) $(CHECK_RESULTS)/6_final.def build/gds_cases

# HAND-OFF VIEWS
# Every view comes from the ECO variant, and the SPEFs are sign-off's extraction of it, written by 'make signoff'.
# The target has no prerequisite, since 'gds' would run the ECO round again.
# Each corner's Liberty is written by ORFS in a session and a variant of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output. The flow's fitted layer RC names the slow and fast
# corners together and stops a session that has only one, so these sessions take the platform's RC; the SPEF
# gives every wire's RC anyway.
# The timing model turns a clock generated on an output port into arcs from that port to itself, which OpenSTA
# drops (STA-1212). The abstract is therefore written with out_clk as a plain output of core_clk, whose arc gives
# the forwarded clock's delay from clk.
# The netlist keeps every cell that has a signal pin, the antenna diodes and bond pads too, so that every
# connection in the SPEF is found in it.
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff
HANDOFF_SPEF = $(CURDIR)/$(SIGNOFF_OUT)/parasitics
HANDOFF_MODES = func bist shift capture
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff:
	test -f $(CHECK_RESULTS)/6_final.odb && test -f $(CHIP_GDS)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)/results
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(CHIP_GDS) $(HANDOFF)/
	printf '%s\n' 'read_db $(CHECK_RESULTS)/6_final.odb' \
	  'write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner} $(HANDOFF)/mpc_chip.v' | \
	  openroad -no_init -no_splash
	test -s $(HANDOFF)/mpc_chip.v
	for mode in $(HANDOFF_MODES); do \
	  { echo "# Generated by make handoff from constraints/$$mode.sdc, with the files that it sources written in place"; \
	    awk '$$1 == "source" { file = $$2; sub(/^\$$constraints/, "constraints", file); \
	      while ((status = getline line < file) > 0) print line; if (status < 0) exit 1; close(file); next } { print }' \
	      constraints/$$mode.sdc; } > $(HANDOFF)/mpc_chip_$$mode.sdc || exit 1; \
	done
	sed -e '/create_generated_clock -name out_clk/d' -e '/\[get_clocks out_clk\]/d' -e 's/-clock out_clk/-clock core_clk/' \
	  $(HANDOFF)/mpc_chip_func.sdc > $(HANDOFF_WORK)/abstract.sdc
	echo 'set_output_delay -clock core_clk 0.0 [get_ports out_clk]' >> $(HANDOFF_WORK)/abstract.sdc
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; variant=$(HANDOFF_WORK)/results/ihp-sg13g2/mpc_chip/$$corner; \
	  mkdir -p $$variant && ln -sf $(CHECK_RESULTS)/6_final.odb $$variant/6_final.odb && \
	  cp $(HANDOFF_WORK)/abstract.sdc $$variant/6_final.sdc && \
	  cp $(HANDOFF_SPEF)/$${pair#*:}.spef $(HANDOFF)/mpc_chip_$$corner.spef && \
	  ln -sf $(HANDOFF)/mpc_chip_$$corner.spef $$variant/6_final.spef && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(HANDOFF_WORK) NUM_CORES=$(NUM_CORES) \
	    LANES=$(LANES) FLOW_VARIANT=$$corner CORNERS=$$corner LAYER_PARASITICS_FILE= do-generate_abstract && \
	  cp $$variant/mpc_chip_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	cp $(HANDOFF_WORK)/results/ihp-sg13g2/mpc_chip/typ/mpc_chip.lef $(HANDOFF)/

# Each view is read by the tool that consumes it: the netlist with each corner's SPEF and each mode's SDC in
# OpenROAD's timer, and the LEF with each corner's Liberty, a session each.
handoff-readback:
	mkdir -p $(HANDOFF_WORK)/readback
	failed=0; for corner in slow typ fast; do for mode in $(HANDOFF_MODES) abstract; do \
	  log=$(HANDOFF_WORK)/readback/$${mode}_$$corner.log; \
	  env HANDOFF=$(HANDOFF) READBACK_CORNER=$$corner $$(test $$mode = abstract || echo READBACK_MODE=$$mode) \
	    $(OPENROAD) $(CURDIR)/scripts/handoff_readback.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(unannotated|slack|abstract|note|FAIL)' $$log; \
	  test $$status -eq 0 && grep -q '^HANDOFF READBACK PASS' $$log || failed=1; \
	done; done; test $$failed -eq 0

# The readback must reject a hand-off folder with a view missing, a LEF pin removed, out_clk timed from itself,
# or the SPEF of the ECO's input database.
HANDOFF_FOREIGN_SPEF ?= $(FLOW_BUILD)/parasitics/eco/parasitics/typ_1p20V_25C.spef
test-handoff-readback:
	bash tests/handoff/run.sh $(HANDOFF) $(HANDOFF_WORK)/cases $(HANDOFF_FOREIGN_SPEF)

# SIGN-OFF AND THE PROJECT'S OWN CHECKS
FINAL_ODB = $(CHECK_RESULTS)/6_final.odb
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, and --release applies the release bars.
# Sign-off refuses the two together, because a release compares its figures with the record: a layout whose
# figures move is recorded in one run, and the record is committed before the release run.
SIGNOFF_FLAGS ?=

# Release 1.3 is the chip that ships: release 1.2's database is rebuilt, the ring ECO makes release 1.3 from it,
# and release 1.3's sign-off and own checks follow, with the TopMetal2 check on release 1.2's GDS, which must fail.
signoff: gds
	$(MAKE) ring-space-gds
	$(MAKE) signoff-run SIDE_CHECKS=test-tm2-space

# Release 1.2's own sign-off and checks, on its final database. Its GDS fails the TopMetal2 check.
signoff-1.2: gds
	$(MAKE) signoff-run $(RELEASE_1_2)

# The sign-off of the chip and then the shift configuration's power and IR run at NUM_CORES threads; beside them
# run the strict antenna deck (one klayout thread, 45 minutes in run 14) and the own checks that need no IR drop
# (35 minutes). Run serially, the tail of run 14 would have taken two and a half hours, which with the flow and
# the ECO passes the six hours that a session may run. The checks beside the sign-off carry a raised
# out-of-memory score, so that under memory pressure the kernel stops one of them, not the sign-off. Current
# density reads both IR results and runs last.
SIDE = choom -n 500 --
SIDE_CHECKS ?=
signoff-run:
	$(STAMP)
	$(MAKE) --output-sync=target -j 4 signoff-configs own-checks-antenna own-checks-db $(SIDE_CHECKS)
	$(MAKE) own-checks-ir
	$(STAMP)

signoff-configs:
	$(STAMP)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -D variant=$(SIGNOFF_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)
	$(STAMP)
	signoff run $(SHIFT_CONFIG) -D flow=$(FLOW_BUILD) -D variant=$(SIGNOFF_VARIANT) --only power,ir -j $(NUM_CORES) \
	  --out $(SHIFT_OUT)
	$(STAMP)

# Run alone (without -j), the own checks go one after the other.
own-checks: own-checks-db own-checks-antenna own-checks-ir

own-checks-db:
	$(STAMP)
	$(SIDE) $(MAKE) test-check-gds
	$(SIDE) $(MAKE) check-scan ODB=$(FINAL_ODB)
	$(SIDE) $(MAKE) test-check-scan ODB=$(FINAL_ODB)
	$(SIDE) $(PYTHON_EXE) scripts/scan_flush.py --netlist $(CHECK_RESULTS)/6_final.v \
	  --chains $(CHECK_RESULTS)/scan_chains.txt
	$(SIDE) $(PYTHON_EXE) scripts/scan_flush.py --netlist $(CHECK_RESULTS)/6_final.v \
	  --chains $(CHECK_RESULTS)/scan_chains.txt --expect-fail
	$(SIDE) $(PYTHON_EXE) scripts/xcheck.py --netlist $(CHECK_RESULTS)/6_final.v --build build/scansim/xcheck
	$(SIDE) $(PYTHON_EXE) scripts/xcheck.py --netlist $(CHECK_RESULTS)/6_final.v --build build/scansim/xcheck \
	  --expect-fail
	$(SIDE) $(PYTHON_EXE) scripts/current_density.py --self-test
	$(SIDE) $(MAKE) check-route-layers ODB=$(FINAL_ODB)
	$(SIDE) $(MAKE) test-check-route-layers ODB=$(FINAL_ODB)
	$(SIDE) $(MAKE) utilization ODB=$(FINAL_ODB)
	$(SIDE) $(MAKE) check-pinout ODB=$(FINAL_ODB)
	$(SIDE) bash tests/pinout/run.sh $(FINAL_ODB)
	for corner in slow fast; do \
	  env CLOCK_CORNER=$$corner CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(CHECK_RESULTS)/6_final.spef \
	    CHECK_SDC=$(CURDIR)/constraints/capture.sdc $(SIDE) $(OPENROAD) $(CURDIR)/scripts/clock_report.tcl || exit 1; \
	done
	$(SIDE) $(MAKE) bist-netlist
	$(SIDE) $(MAKE) tm2-space
	$(STAMP)

own-checks-antenna:
	$(STAMP)
	$(SIDE) $(MAKE) antenna-strict; status=$$?; $(SIDE) $(MAKE) test-antenna-strict && exit $$status

own-checks-ir:
	$(STAMP)
	$(PYTHON_EXE) scripts/current_density.py --ir $(SIGNOFF_OUT)/ir --db $(FINAL_ODB) --work build/current_density/mpc
	$(PYTHON_EXE) scripts/current_density.py --ir $(SHIFT_OUT)/ir --db $(FINAL_ODB) \
	  --work build/current_density/mpc-shift

# ROUTING LAYERS
# Signal and clock wiring stays on Metal1 to Metal5; only the pad cells' own pins reach the top metals.
check-route-layers:
	env CHECK_ODB=$(ODB) $(OPENROAD) $(CURDIR)/scripts/check_route_layers.tcl > $(basename $(ODB)).layers.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|ROUTE)' $(basename $(ODB)).layers.log; \
	  test $$status -eq 0 && grep -q '^ROUTE LAYER CHECK PASS' $(basename $(ODB)).layers.log

# The check must reject a database with one signal net lifted onto TopMetal1 through TopVia1.
test-check-route-layers:
	env CHECK_ODB=$(ODB) SPOILED_ODB=$(FLOW_BUILD)/spoiled_layers.odb \
	  $(OPENROAD) $(CURDIR)/tests/flow/spoil_route_layers.tcl
	! $(MAKE) --no-print-directory check-route-layers ODB=$(FLOW_BUILD)/spoiled_layers.odb

# UTILIZATION
# Standard-cell and macro area over core area at placement and on the final database, against the
# specification's 53% within one point. The check must reject the same databases against a target of 60%.
utilization:
	env PLACE_ODB=$(FLOW_RESULTS)/3_place.odb FINAL_ODB=$(ODB) $(OPENROAD) $(CURDIR)/scripts/utilization.tcl
	! env PLACE_ODB=$(FLOW_RESULTS)/3_place.odb FINAL_ODB=$(ODB) UTIL_TARGET=60 \
	  $(OPENROAD) $(CURDIR)/scripts/utilization.tcl > $(basename $(ODB)).util60.log 2>&1

# PINOUT
# doc/pinout.rst is generated from the final database (pinout) and compared with it (check-pinout).
pinout:
	openroad -python -exit scripts/pinout.py --db $(FINAL_ODB) --doc doc/pinout.rst

check-pinout:
	openroad -python -exit scripts/pinout.py --db $(ODB) --doc doc/pinout.rst --check

# MEMORY BIST OVER THE RING
# The ring starts the BIST and reads it back, on the RTL and on a netlist, clean and with one stuck bit, and the
# first BIST after reset runs on the netlist in four-state simulation, where every fail flag must read known.
BIST_NETLIST ?= $(CHECK_RESULTS)/6_final.v
bist-netlist:
	$(PYTHON_EXE) scripts/bist_run.py --netlist $(BIST_NETLIST) --four-state --build build/bist

# DROP MAPS
# Pictures of sign-off's static IR drop for each rail, in the functional and the shift workload.
ir-maps:
	mkdir -p runs/img
	for pair in $(SIGNOFF_OUT):mpc $(SHIFT_OUT):mpc-shift; do for net in VDD:1.2 VSS:0; do \
	  $(PYTHON_EXE) scripts/ir_map.py --csv $${pair%%:*}/ir/$${net%%:*}.voltage.csv \
	    --supply $${net#*:} --nominal 1.2 --png runs/img/ir_$${pair#*:}_$${net%%:*}.png || exit 1; \
	done; done

# STRICT ANTENNA CHECK
# The kit's deck passes nets whose diode joins only on a higher metal, so a stricter copy of it is written into
# ANTENNA_WORK at run time. Ratios up to 220 against the limit of 200 may stand.
ANTENNA_GDS ?= $(CHIP_GDS)
ANTENNA_WORK = build/antenna_strict
ANTENNA_REPORT ?= $(ANTENNA_WORK)/antenna.lyrdb
antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top mpc_chip --work $(ANTENNA_WORK)

# The parser must reject a report with a ratio over 220, a missing ratio or category, the kit deck's diode flag,
# another top cell, a truncated or missing file, and a klayout failure.
test-antenna-strict:
	env PYTHON_EXE=$(PYTHON_EXE) bash tests/antenna/run.sh $(ANTENNA_REPORT) $(ANTENNA_WORK)/cases

# TOPMETAL2 BESIDE WIDE LINES
# Sign-off's deck leaves out the kit's recommended rules, and the kit's own TM2.bR finds no pair on this layout
# (scripts/tm2_space.py says why). The check runs the rule on the finished GDS, and must reject release 1.2's.
tm2-space:
	$(PYTHON_EXE) scripts/tm2_space.py --gds $(CHIP_GDS)

test-tm2-space:
	$(PYTHON_EXE) scripts/tm2_space.py --gds $(ECO_RESULTS)/mpc_chip.gds --expect-fail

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

routed-image:
	env CHECK_ODB=$(FINAL_ODB) IMAGE=$(CURDIR)/runs/img/routed.png IMAGE_ROUTING=1 IMAGE_PIXELS=1400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(CURDIR)/scripts/placed_image.tcl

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
