# ==============================================================================
# checks.mk: the project's own checks and their failure demonstrations
# ==============================================================================

CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/echo_canceller/base
SCAN_DB       ?= $(CHECK_RESULTS)/3_2_place_scan.odb
CLOCK_DB      ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_SPEF    ?= $(CHECK_RESULTS)/6_final_slow.spef
FLOORPLAN_DB  ?= $(CHECK_RESULTS)/3_2_place_spares.odb
IR_DIR        ?= build/signoff/echo_canceller/ir
IR_MAPS_DIR   ?= $(CHECK_RESULTS)/handoff/ir_maps
IR_MAPS_NOTE  ?= commit $(shell git describe --always --dirty)
HANDOFF_VIEWS ?= $(CHECK_RESULTS)/handoff
MACRO_DB      ?= $(CHECK_RESULTS)/6_final.odb
ANTENNA_GDS   ?= $(CHECK_RESULTS)/6_final.gds
ANTENNA_THREADS ?= 8
CHECKS        := build/checks

.PHONY: checks check-model check-floorplan check-floorplan-bad check-floorplan-spares check-scan-shift check-scan-shift-cut
.PHONY: check-clock-tree check-clock-tree-late check-clock-tree-sram-late check-clock-tree-port-late check-ir-scaled check-ir-scaled-bad ir-maps ir-maps-missing
.PHONY: check-lvs-netlists check-lvs-netlists-bad check-handoff-lef-bad check-handoff-sdc-bad
.PHONY: check-macro-diodes check-macro-diodes-bare check-antenna-strict check-antenna-strict-planted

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
	            clock_pin routing_layers scan_chains scan_balance scan_coverage \
	            spare_groups spare_reach; do \
	  grep -q "^FAIL $$name:" $(CHECKS)/floorplan_bad.log || { echo "planted fault $$name not reported"; exit 1; }; \
	done

# Passes only when the placed design without lane 2's spare group is seen to
# fail spare_groups on that region
check-floorplan-spares:
	@mkdir -p $(CHECKS)
	SPARE_DB=$(FLOORPLAN_DB) SPARE_OUT=$(CHECKS)/spares_dropped.odb \
	  openroad -exit -no_init -no_splash tests/cases/drop_spares.tcl
	status=0; FLOORPLAN_DB=$(CHECKS)/spares_dropped.odb FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(CHECKS)/floorplan_spares.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|Floorplan)" $(CHECKS)/floorplan_spares.log; \
	test $$status -eq 1 && grep -q "^FAIL spare_groups: .*no group in lane2$$" $(CHECKS)/floorplan_spares.log

# ------------------------------------------------------------------------------
# Extra DRC rules in tiles
# ------------------------------------------------------------------------------

# LU.c1 of the kit's extra rules ends on the block only in tiles. Both modes
# must find the three planted ties of tests/cases/lu_planted.py at the same
# places, the one across the tile edge included.
check-drc-tiled-planted:
	@mkdir -p $(CHECKS)/lu_planted
	$${PYTHON_EXE:-python3} tests/cases/lu_planted.py $(CHECKS)/lu_planted/planted.gds
	for mode in flat tiled; do \
	  status=0; TOPCELL=planted CORES=0-$$(($$(nproc) - 1)) JOBS=1 RUN_MODE=$$mode TILE_UM=300 BORDER_UM=20 LIMIT=5m \
	    scripts/drc_extra_groups.sh $(CHECKS)/lu_planted/planted.gds $(CHECKS)/lu_planted/$$mode LU.c1 || status=$$?; \
	  test $$status -eq 1 && grep -q "^LU.c1 .* ended .* markers 3$$" $(CHECKS)/lu_planted/$$mode/markers.txt || exit 1; \
	done
	cmp $(CHECKS)/lu_planted/flat/marker_places.txt $(CHECKS)/lu_planted/tiled/marker_places.txt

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

# Passes only when SRAM clock pins made 1.0 ns late are seen to fail the lead
# window on every pin
check-clock-tree-sram-late:
	@mkdir -p $(CHECKS)
	status=0; CLOCK_DB=$(CLOCK_DB) CLOCK_MODES=func CLOCK_SDC=tests/cases/clock_tree_sram_late.sdc \
	  CLOCK_OUT=$(CHECKS)/clock_tree_sram_late FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_clock_tree.tcl \
	  > $(CHECKS)/clock_tree_sram_late.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|Insertion|SRAM lead)" $(CHECKS)/clock_tree_sram_late.log; \
	test $$status -ne 0 && grep -qE "^FAIL SRAM lead: ([0-9]+) of \1 pins" $(CHECKS)/clock_tree_sram_late.log

# Passes only when port registers made 0.35 ns late are seen to fail the port
# window, every one of them
check-clock-tree-port-late:
	@mkdir -p $(CHECKS)
	status=0; CLOCK_DB=$(CLOCK_DB) CLOCK_MODES=func CLOCK_SDC=tests/cases/clock_tree_port_late.sdc \
	  CLOCK_OUT=$(CHECKS)/clock_tree_port_late FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_clock_tree.tcl \
	  > $(CHECKS)/clock_tree_port_late.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|Insertion|Port registers)" $(CHECKS)/clock_tree_port_late.log; \
	test $$status -ne 0 && grep -qE "^FAIL port registers: ([0-9]+) of \1 outside" $(CHECKS)/clock_tree_port_late.log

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

# Maps of the same figures for the hand-off
ir-maps:
	python3 scripts/ir_maps.py $(IR_MAPS_DIR) --ir $(IR_DIR) --work $(CHECKS)/ir_maps --note "$(IR_MAPS_NOTE)"

# Passes only when the maps refuse an ir output without the VSS rail's Metal1
# segments, and draw nothing
ir-maps-missing:
	@mkdir -p $(CHECKS)
	rm -rf $(CHECKS)/ir_maps_missing
	status=0; python3 scripts/ir_maps.py $(CHECKS)/ir_maps_missing --ir tests/cases/ir_maps_missing \
	  --db tests/cases/ir_bad/grid.def --work $(CHECKS)/ir_maps_missing_work > $(CHECKS)/ir_maps_missing.log || status=$$?; \
	cat $(CHECKS)/ir_maps_missing.log; \
	test $$status -eq 1 && grep -q "^IR MAPS FAIL: .*no Metal1 segment of VSS" $(CHECKS)/ir_maps_missing.log && \
	  test ! -e $(CHECKS)/ir_maps_missing

# ------------------------------------------------------------------------------
# Power, static drop and current density in the BIST mode
# ------------------------------------------------------------------------------

# Sign-off's power and ir checks run on the bench's bist run, averaged over
# its first full march (every bank, port A and then port B), which the bench
# prints no figure for, so the window is taken from a trace of the macros'
# BIST enables on RTL.
BIST_OUT      ?= build/bist_power
BIST_SIGNOFF  ?= $(BIST_OUT)/signoff
BIST_MAPS_DIR ?= $(BIST_OUT)/ir_maps
BIST_THREADS  ?= 3

.PHONY: bist-window bist-window-missing bist-power check-ir-bist ir-maps-bist bist-compare bist-ir

bist-window:
	python3 scripts/bist_window.py --out $(BIST_OUT)/window

# Passes only when the workload run, which starts no BIST, gives no window
bist-window-missing:
	@mkdir -p $(CHECKS)
	status=0; python3 scripts/bist_window.py --test workload --out $(CHECKS)/bist_window_missing \
	  > $(CHECKS)/bist_window_missing.log || status=$$?; \
	cat $(CHECKS)/bist_window_missing.log; \
	test $$status -eq 1 && grep -q "^BIST WINDOW FAIL: no full march" $(CHECKS)/bist_window_missing.log && \
	  test ! -e $(CHECKS)/bist_window_missing/power.toml

bist-power: bist-window
	signoff run signoff/echo_canceller.toml --only power,ir -j $(BIST_THREADS) --out $(BIST_SIGNOFF) \
	  -D results=$(CHECK_RESULTS) -D power_table=$(BIST_OUT)/window/power.toml

check-ir-bist:
	python3 scripts/check_ir_scaled.py --ir $(BIST_SIGNOFF)/ir --power "BIST power" \
	  --power-table $(BIST_OUT)/window/power.toml --out $(CHECKS)/ir_scaled_bist

ir-maps-bist:
	python3 scripts/ir_maps.py $(BIST_MAPS_DIR) --ir $(BIST_SIGNOFF)/ir --power "BIST power" \
	  --power-table $(BIST_OUT)/window/power.toml \
	  --work $(CHECKS)/ir_maps_bist --note "bist march window, $(IR_MAPS_NOTE)"

# The BIST case's check and maps, with the workload's figures beside it
bist-compare:
	@mkdir -p $(CHECKS)
	status=0; \
	$(MAKE) --no-print-directory check-ir-bist | tee $(CHECKS)/ir_scaled_bist.log || status=1; \
	$(MAKE) --no-print-directory ir-maps-bist || status=1; \
	python3 scripts/check_ir_scaled.py --ir $(IR_DIR) --out $(CHECKS)/ir_scaled_peak > $(CHECKS)/ir_scaled_peak.log || status=1; \
	for case in peak bist; do \
	  echo "=== $$case"; grep -E "^(Power|Metal|TopMetal|Via|TopVia|VDD|VSS|IR SCALED)" $(CHECKS)/ir_scaled_$$case.log; \
	done; \
	exit $$status

# The whole BIST case, after sign-off. The check and maps run whatever
# sign-off's ir check finds.
bist-ir:
	status=0; \
	$(MAKE) --no-print-directory bist-power || status=1; \
	$(MAKE) --no-print-directory bist-compare || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off: LVS source netlists, LEF abstract and constraints
# ------------------------------------------------------------------------------

# The form of the netlists only; the LVS itself is sign-off's
check-lvs-netlists:
	$${PYTHON_EXE:-python3} scripts/check_lvs_netlists.py --verilog $(HANDOFF_VIEWS)/echo_canceller_lvs.v \
	  --spice $(HANDOFF_VIEWS)/echo_canceller_lvs.cdl --gds $(HANDOFF_VIEWS)/6_final.gds

# Passes when a log holds every line of a faults file, comments and blank
# lines left out. Arguments: faults file, log.
define planted
grep -v -e '^#' -e '^$$' $(1) | while read -r fault; do \
	  grep -qF -- "$$fault" $(2) || { echo "planted fault not reported: $$fault"; exit 1; }; \
	done
endef

# Passes only when every planted fault of tests/cases/lvs_bad is reported
check-lvs-netlists-bad:
	@mkdir -p $(CHECKS)
	status=0; python3 scripts/check_lvs_netlists.py --verilog tests/cases/lvs_bad/echo_canceller_lvs.v \
	  --spice tests/cases/lvs_bad/echo_canceller_lvs.cdl --labels tests/cases/lvs_bad/labels.txt \
	  > $(CHECKS)/lvs_netlists_bad.log || status=$$?; \
	cat $(CHECKS)/lvs_netlists_bad.log; \
	test $$status -eq 1 && $(call planted,tests/cases/lvs_bad/faults.txt,$(CHECKS)/lvs_netlists_bad.log)

# The read-backs run in make handoff. These pass only when every planted
# fault of tests/cases/handoff_bad is reported.
KIT_VIEWS := TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
             SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS= \
             SLOW_LIB_FILES=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

check-handoff-lef-bad:
	@mkdir -p $(CHECKS)
	status=0; RESULTS_DIR=tests/cases/handoff_bad $(KIT_VIEWS) \
	  openroad -exit -no_init -no_splash flow/handoff_lef_check.tcl > $(CHECKS)/handoff_lef_bad.log 2>&1 || status=$$?; \
	cat $(CHECKS)/handoff_lef_bad.log; \
	test $$status -eq 1 && $(call planted,tests/cases/handoff_bad/lef_faults.txt,$(CHECKS)/handoff_lef_bad.log)

check-handoff-sdc-bad:
	@mkdir -p $(CHECKS)
	status=0; RESULTS_DIR=tests/cases/handoff_bad HANDOFF_SDC_MODE=func SDC_FILE=constraints/echo_canceller.sdc \
	  $(KIT_VIEWS) openroad -exit -no_init -no_splash flow/handoff_sdc_check.tcl > $(CHECKS)/handoff_sdc_bad.log 2>&1 || status=$$?; \
	cat $(CHECKS)/handoff_sdc_bad.log; \
	test $$status -eq 1 && $(call planted,tests/cases/handoff_bad/sdc_faults.txt,$(CHECKS)/handoff_sdc_bad.log)

# ------------------------------------------------------------------------------
# Antennas across the SRAMs' edges
# ------------------------------------------------------------------------------

# A diode within reach of every SRAM input and every gate that an SRAM drives
check-macro-diodes: vars
	@mkdir -p $(CHECKS)
	source <(grep -E "^export [A-Za-z_][A-Za-z0-9_]*=" $(VARS)) && \
	  MACRO_DB=$(MACRO_DB) MACRO_REPORT=$(CHECKS)/macro_diodes.txt \
	  openroad -exit -no_init -no_splash scripts/check_macro_diodes.tcl

# Passes only when the placed database, which has no diodes yet, is seen to
# fail, listing SRAM address inputs and gates on SRAM read data among the
# pins without a diode
check-macro-diodes-bare: vars
	@mkdir -p $(CHECKS)
	status=0; source <(grep -E "^export [A-Za-z_][A-Za-z0-9_]*=" $(VARS)) && \
	  MACRO_DB=$(FLOORPLAN_DB) MACRO_REPORT=$(CHECKS)/macro_diodes_bare.txt \
	  openroad -exit -no_init -no_splash scripts/check_macro_diodes.tcl > $(CHECKS)/macro_diodes_bare.log 2>&1 || status=$$?; \
	cat $(CHECKS)/macro_diodes_bare.log; \
	test $$status -eq 1 && grep -q "^FAIL macro diodes: [0-9]* pins of 10 SRAMs" $(CHECKS)/macro_diodes_bare.log && \
	grep -q "^  input .*u_sram/A_ADDR" $(CHECKS)/macro_diodes_bare.txt && \
	grep -q "^  load .* net .*_dout" $(CHECKS)/macro_diodes_bare.txt

# The kit's antenna deck made strict (scripts/check_antenna_strict.py) on
# the final GDS, SRAM layouts included
check-antenna-strict:
	python3 scripts/check_antenna_strict.py --gds $(ANTENNA_GDS) --top echo_canceller \
	  --out $(CHECKS)/antenna_strict --threads $(ANTENNA_THREADS)

# Passes only when the planted gates of tests/cases/antenna_planted.py are
# judged as drawn: the bare plate and the plate whose diode joins through
# Metal3 fail, the plate at 211 stands, the plate with a Metal1 diode passes
check-antenna-strict-planted:
	@mkdir -p $(CHECKS)/antenna_planted
	$${PYTHON_EXE:-python3} tests/cases/antenna_planted.py $(CHECKS)/antenna_planted/planted.gds
	status=0; python3 scripts/check_antenna_strict.py --gds $(CHECKS)/antenna_planted/planted.gds --top planted \
	  --out $(CHECKS)/antenna_planted --threads 2 > $(CHECKS)/antenna_planted.log || status=$$?; \
	cat $(CHECKS)/antenna_planted.log; \
	test $$status -eq 1 && \
	grep -q "^  fails: gate (10.9,10;.* ratio 301.2$$" $(CHECKS)/antenna_planted.log && \
	grep -q "^  fails: gate (70.9,10;.* ratio 301.2$$" $(CHECKS)/antenna_planted.log && \
	grep -q "^  stands: gate (100.9,10;.* ratio 211.2$$" $(CHECKS)/antenna_planted.log && \
	! grep -q "gate (40.9," $(CHECKS)/antenna_planted.log && \
	grep -q "^FAIL antenna strict: 2 failing gates, 1 standing, 0 unread" $(CHECKS)/antenna_planted.log

# ------------------------------------------------------------------------------
# Every own check after a full build
# ------------------------------------------------------------------------------

checks: check-model check-floorplan check-scan-shift check-clock-tree check-ir-scaled reset-xcheck check-lvs-netlists \
        check-macro-diodes check-antenna-strict

# ------------------------------------------------------------------------------
# Sign-off's mutants check alone, with one job (its verdict depends on the
# speed of the machine; see the README's open items)
# ------------------------------------------------------------------------------

.PHONY: check-mutants
check-mutants:
	signoff run signoff/echo_canceller.toml -j 1 --only lock,design,mutants \
	  --out build/signoff/echo_canceller.mutants

# ------------------------------------------------------------------------------
# The test command of the README
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
