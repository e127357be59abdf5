# ==============================================================================
# checks.mk: the project's own checks and their failure demonstrations
# ==============================================================================

CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/echo_canceller/base
SCAN_DB       ?= $(CHECK_RESULTS)/3_2_place_scan.odb
CLOCK_DB      ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_SPEF    ?= $(CHECK_RESULTS)/6_final_slow.spef
FLOORPLAN_DB  ?= $(CHECK_RESULTS)/3_2_place_scan.odb
IR_DIR        ?= build/signoff/echo_canceller/ir
CHECKS        := build/checks

.PHONY: checks check-model check-floorplan check-floorplan-bad check-scan-shift check-scan-shift-cut
.PHONY: check-clock-tree check-clock-tree-late check-ir-scaled check-ir-scaled-bad

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

check-model:
	python3 tests/test_model.py

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

check-floorplan:
	FLOORPLAN_DB=$(FLOORPLAN_DB) FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Passes only when every planted fault of the bad floorplan is reported
check-floorplan-bad:
	@mkdir -p $(CHECKS)
	status=0; FLOORPLAN_DB=tests/cases/floorplan_bad.def FLOW_CONFIG=tests/cases/floorplan_bad.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(CHECKS)/floorplan_bad.log 2>&1 || status=$$?; \
	cat $(CHECKS)/floorplan_bad.log; \
	test $$status -eq 1 && \
	for name in aspect utilization outline_settings bank_placement keepouts pin_sides \
	            clock_pin routing_layers scan_chains scan_balance scan_coverage; do \
	  grep -q "^FAIL $$name:" $(CHECKS)/floorplan_bad.log || { echo "planted fault $$name not reported"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

check-scan-shift:
	python3 scripts/check_scan_shift.py --db $(SCAN_DB)

# Passes only when a copy of the netlist with chain 5 cut is seen to fail
check-scan-shift-cut:
	python3 scripts/check_scan_shift.py --db $(SCAN_DB) --cut 5

# ------------------------------------------------------------------------------
# Clock tree: insertion delay, band skew, SRAM lead, port registers
# ------------------------------------------------------------------------------

check-clock-tree:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_clock_tree.tcl

# Passes only when clk made 3.1 ns late is seen to fail the cap
check-clock-tree-late:
	@mkdir -p $(CHECKS)
	status=0; CLOCK_DB=$(CLOCK_DB) CLOCK_MODES=func CLOCK_SDC=tests/cases/clock_tree_late.sdc \
	  CLOCK_OUT=$(CHECKS)/clock_tree_late FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_clock_tree.tcl \
	  > $(CHECKS)/clock_tree_late.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|Insertion)" $(CHECKS)/clock_tree_late.log; \
	test $$status -ne 0 && grep -q "^FAIL insertion delay" $(CHECKS)/clock_tree_late.log

# ------------------------------------------------------------------------------
# Current density and static drop at 1.25 times peak power
# ------------------------------------------------------------------------------

check-ir-scaled:
	python3 scripts/check_ir_scaled.py --ir $(IR_DIR)

# Passes only when the planted overloads and drop in tests/cases/ir_bad fail
check-ir-scaled-bad:
	@mkdir -p $(CHECKS)
	status=0; python3 scripts/check_ir_scaled.py --ir tests/cases/ir_bad --db tests/cases/ir_bad/grid.def \
	  --out $(CHECKS)/ir_scaled_bad > $(CHECKS)/ir_scaled_bad.log || status=$$?; \
	cat $(CHECKS)/ir_scaled_bad.log; \
	test $$status -eq 1 && grep -q "^FAIL current density on Metal5" $(CHECKS)/ir_scaled_bad.log && \
	  grep -q "^FAIL current density on TopVia1" $(CHECKS)/ir_scaled_bad.log && \
	  grep -q "^FAIL static drop on VDD" $(CHECKS)/ir_scaled_bad.log

# ------------------------------------------------------------------------------
# Every own check after a full build
# ------------------------------------------------------------------------------

checks: check-model check-floorplan check-scan-shift check-clock-tree check-ir-scaled reset-xcheck

# ------------------------------------------------------------------------------
# The test command of the README
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
