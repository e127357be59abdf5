# ==============================================================================
# Makefile: echo_canceller implementation flow
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
CONFIG    := $(CURDIR)/flow/config.mk
WORK      := $(CURDIR)/build/flow
THREADS   := 8

# Pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

RESULTS := $(WORK)/results/ihp-sg13g2/echo_canceller/base
LOGS    := $(WORK)/logs/ihp-sg13g2/echo_canceller/base
REPORTS := $(WORK)/reports/ihp-sg13g2/echo_canceller/base
VARS    := $(WORK)/objects/ihp-sg13g2/echo_canceller/base/vars.sh
STAMPS  := $(WORK)/stamps
HANDOFF := $(RESULTS)/handoff

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) \
       WORK_HOME=$(WORK) PRESERVE_PATHS=1 \
       $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)") \
       $(if $(SDC_FILE),SDC_FILE=$(SDC_FILE))

# One OpenROAD stage: script, log name. The stage's run time goes to
# stage_times.txt.
define stage
mkdir -p $(LOGS) $(REPORTS) && source <(grep -E "^export [A-Za-z_][A-Za-z0-9_]*=" $(VARS)) && export FLOW_HOME=$(FLOW_HOME) && \
	  start=$$SECONDS && \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(CURDIR)/flow/$(1).tcl \
	  2>&1 | tee $(LOGS)/$(2).log && \
	  echo "$(2) $$((SECONDS - start)) s" >> $(LOGS)/stage_times.txt
endef

.PHONY: all synth floorplan place cts grt route eco final gds handoff image signoff views-built views integration-tables
.PHONY: flow-ci vars clean-flow report-place FORCE
.PHONY: do-synth do-scan do-floorplan do-pdn do-global-place do-stitch do-spares do-resize do-detail-place do-image
.PHONY: do-cts do-clock-branches do-cts-repair do-global-route do-detail-route do-fill do-eco do-eco-size do-final
.PHONY: do-gds do-handoff do-route-image

all: gds

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# A stage runs again when the key of its inputs changes: its scripts, the
# settings that they read, the constraints and the upstream stage's key. The
# key is stored in $(STAMPS)/STAGE and rewritten only after a run, so file
# dates never decide. Arguments: stage, upstream stage, input files, output.
define keyed
$(STAMPS)/$(1): $(if $(2),$(STAMPS)/$(2)) vars FORCE
	@mkdir -p $(STAMPS)
	@key=$$$$(bash flow/stage_key.sh $(VARS) "$(if $(2),$(STAMPS)/$(2))" $(3)); \
	if [ -f $(4) ] && [ "$$$$key" = "$$$$(cat $$@ 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$@; \
	  $(MAKE) --no-print-directory do-$(1); \
	  test -f $(4); \
	  echo "$$$$key" > $$@; \
	fi
endef

COMMON   := flow/common.tcl constraints/echo_canceller.sdc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
CLOCKING := $(COMMON) flow/clock_tree.tcl

# The settings as shell variables, written afresh on every run (two
# seconds), and the synthesis settings alone for the synthesis key
SYNTH_SETTINGS := $(STAMPS)/synth_settings.txt
vars:
	@mkdir -p $(WORK) $(STAMPS)
	@$(ORFS) vars >/dev/null
	@grep -E "^export (SYNTH_|ABC_|REMOVE_ABC_BUFFERS|DONT_USE_CELLS|VERILOG_FILES|LIB_FILES|ADDITIONAL_LIBS|TIEHI_|TIELO_|MIN_BUF_|LATCH_MAP_|CLKGATE_MAP_|YOSYS_FLAGS)" \
	  $(VARS) > $(SYNTH_SETTINGS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(STAMPS)/synth

$(eval $(call keyed,synth,,$(wildcard rtl/*.sv) $(SYNTH_SETTINGS),$(RESULTS)/1_synth.odb))

do-synth:
	@mkdir -p $(WORK)
	$(ORFS) clean_synth >/dev/null
	start=$$SECONDS && $(ORFS) synth 2>&1 | tee $(WORK)/synth.log && \
	  echo "1_synth $$((SECONDS - start)) s" >> $(LOGS)/stage_times.txt

# ------------------------------------------------------------------------------
# Floorplan: scan replacement, outline and macros, power grid
# ------------------------------------------------------------------------------

floorplan: $(STAMPS)/pdn

$(eval $(call keyed,scan,synth,flow/scan_replace.tcl $(COMMON),$(RESULTS)/2_1_scan.odb))
$(eval $(call keyed,floorplan,scan,flow/floorplan.tcl $(COMMON),$(RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call keyed,pdn,floorplan,flow/pdn.tcl $(COMMON),$(RESULTS)/2_floorplan.odb))

do-scan:
	$(call stage,scan_replace,2_1_scan)
do-floorplan:
	$(call stage,floorplan,2_2_floorplan_macro)
do-pdn:
	$(call stage,pdn,2_3_floorplan_pdn)

# ------------------------------------------------------------------------------
# Placement: global, scan stitching, spare cells, repair, detailed
# ------------------------------------------------------------------------------

place: $(STAMPS)/detail-place

$(eval $(call keyed,global-place,pdn,flow/global_place.tcl $(COMMON),$(RESULTS)/3_1_place_gp.odb))
$(eval $(call keyed,stitch,global-place,flow/scan_stitch.tcl $(COMMON),$(RESULTS)/3_2_place_scan.odb))
$(eval $(call keyed,spares,stitch,flow/spare_cells.tcl $(CLOCKING),$(RESULTS)/3_2_place_spares.odb))
$(eval $(call keyed,resize,spares,flow/resize.tcl $(COMMON),$(RESULTS)/3_3_place_resized.odb))
$(eval $(call keyed,detail-place,resize,flow/detail_place.tcl $(COMMON),$(RESULTS)/3_place.odb))

do-global-place:
	$(call stage,global_place,3_1_place_gp)
do-stitch:
	$(call stage,scan_stitch,3_2_place_scan)
do-spares:
	$(call stage,spare_cells,3_2_place_spares)
do-resize:
	$(call stage,resize,3_3_place_resized)
do-detail-place:
	$(call stage,detail_place,3_4_place_dp)
do-image:
	$(call stage,image,3_5_image)

# Density by region, and with REPORT_ROUTE=1 global-route congestion
REPORT_ODB ?= 3_place
report-place: vars
	export REPORT_ODB=$(REPORT_ODB) REPORT_ROUTE=$(REPORT_ROUTE) && $(call stage,report_placement,4_report_$(REPORT_ODB))

# ------------------------------------------------------------------------------
# Clock tree: register trees, SRAM and port branches, repair
# ------------------------------------------------------------------------------

cts: $(STAMPS)/cts-repair

$(eval $(call keyed,cts,detail-place,flow/cts.tcl $(CLOCKING),$(RESULTS)/4_1_cts_tree.odb))
$(eval $(call keyed,clock-branches,cts,flow/clock_branches.tcl $(CLOCKING),$(RESULTS)/4_2_cts_branches.odb))
$(eval $(call keyed,cts-repair,clock-branches,flow/cts_repair.tcl $(COMMON),$(RESULTS)/4_cts.odb))

do-cts:
	$(call stage,cts,4_1_cts)
do-clock-branches:
	$(call stage,clock_branches,4_2_cts_branches)
do-cts-repair:
	$(call stage,cts_repair,4_3_cts_repair)

# ------------------------------------------------------------------------------
# Routing: global with antenna repair, detailed, fill
# ------------------------------------------------------------------------------

# Global routing alone, to judge overflow and timing before detailed routing
grt: $(STAMPS)/global-route

route: $(STAMPS)/fill

$(eval $(call keyed,global-route,cts-repair,flow/global_route.tcl flow/macro_diodes.tcl $(COMMON),$(RESULTS)/5_1_grt.odb))
$(eval $(call keyed,detail-route,global-route,flow/detail_route.tcl $(COMMON),$(RESULTS)/5_2_route.odb))
$(eval $(call keyed,fill,detail-route,flow/fill.tcl $(COMMON),$(RESULTS)/5_3_fill.odb))

do-global-route:
	$(call stage,global_route,5_1_grt)
do-detail-route:
	$(call stage,detail_route,5_2_route)
do-fill:
	$(call stage,fill,5_3_fill)

# ------------------------------------------------------------------------------
# ECO, final database and layout
# ------------------------------------------------------------------------------

eco: $(STAMPS)/eco
final: $(STAMPS)/final
gds: $(STAMPS)/gds

$(eval $(call keyed,eco,fill,flow/eco.tcl flow/macro_diodes.tcl $(CLOCKING),$(RESULTS)/6_1_eco.odb))
$(eval $(call keyed,eco-size,eco,flow/eco.tcl flow/macro_diodes.tcl $(CLOCKING),$(RESULTS)/6_2_eco.odb))
$(eval $(call keyed,final,eco-size,flow/final.tcl flow/macro_diodes.tcl $(COMMON),$(RESULTS)/6_final.odb))
$(eval $(call keyed,gds,final,$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt flow/gds_dates.py,$(RESULTS)/6_final.gds))

# Two ECO rounds, each on the database and extraction of the one before
do-eco:
	export ECO_ROUND=1 && $(call stage,eco,6_1_eco)
do-eco-size:
	export ECO_ROUND=2 && $(call stage,eco,6_2_eco)
do-final:
	$(call stage,final,6_2_final)

# KLayout streams the DEF with the kit's cell and SRAM views. Its writer
# stamps the time into the stream, so the dates are then fixed, and a
# rebuild from the same commit gives the same file.
do-gds:
	rm -f $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds
	start=$$SECONDS && $(ORFS) do-gds 2>&1 | tee $(LOGS)/6_3_gds.log && \
	  python3 flow/gds_dates.py $(RESULTS)/6_final.gds | tee -a $(LOGS)/6_3_gds.log && \
	  echo "6_3_gds $$((SECONDS - start)) s" >> $(LOGS)/stage_times.txt

# ------------------------------------------------------------------------------
# Hand-off views and pictures
# ------------------------------------------------------------------------------

# GDS, Liberty at each corner, each from a session with that corner alone,
# the LEF abstract, the final netlist, SPEF per corner, a stand-alone SDC
# for each mode, and the LVS source netlists. Each view is read back.
handoff: $(STAMPS)/handoff

$(eval $(call keyed,handoff,gds,flow/handoff.tcl flow/handoff_lef_check.tcl flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/handoff_lvs.tcl $(COMMON),$(HANDOFF)/echo_canceller.lef))

do-handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(HANDOFF)/
	cp $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef $(HANDOFF)/
	export HANDOFF_CORNER=slow && $(call stage,handoff,7_1_handoff_slow)
	export HANDOFF_CORNER=fast && $(call stage,handoff,7_2_handoff_fast)
	$(call stage,handoff_lef_check,7_4_handoff_lef_check)
	for mode in $(MODES); do \
	  export HANDOFF_SDC_MODE=$$mode && $(call stage,handoff_sdc,7_5_handoff_sdc_$$mode) && \
	  $(call stage,handoff_sdc_check,7_6_handoff_sdc_check_$$mode) || exit 1; \
	done
	$(call stage,handoff_lvs,7_7_handoff_lvs)

# The release's views as committed in views/: small ones as written, large
# ones by gzip -n, which stores no name or date, and the GDS and SPEF by size
# and sha256. The extraction stamps the time into the SPEF, so the hand-off
# copies get a fixed date first. Sign-off compares them with the committed copies ([[rebuilt]]
# in its configuration). make views copies them into views/.
VIEWS_BUILT := build/views
VIEW_FILES   = echo_canceller.lef echo_canceller_slow.lib echo_canceller_fast.lib \
               $(foreach mode,$(MODES),echo_canceller_$(mode).sdc)
VIEW_PACKED := 6_final.v echo_canceller_lvs.v echo_canceller_lvs.cdl
VIEW_HASHED := 6_final.gds 6_final_slow.spef 6_final_fast.spef

views-built:
	rm -rf $(VIEWS_BUILT)
	mkdir -p $(VIEWS_BUILT)
	cd $(HANDOFF) && cp $(VIEW_FILES) $(CURDIR)/$(VIEWS_BUILT)/
	for file in $(VIEW_PACKED); do \
	  gzip -n -9 -c $(HANDOFF)/$$file > $(VIEWS_BUILT)/$${file/6_final/echo_canceller}.gz || exit 1; \
	done
	for corner in slow fast; do \
	  sed -i '1,10s/^\*DATE .*/*DATE "00:00:00 Saturday January 1, 2000"/' $(HANDOFF)/6_final_$$corner.spef || exit 1; \
	done
	cd $(HANDOFF) && for file in $(VIEW_HASHED); do \
	  printf "%s %12d %s\n" $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file || exit 1; \
	done > $(CURDIR)/$(VIEWS_BUILT)/MANIFEST

views: views-built
	cp $(VIEWS_BUILT)/* views/

# Integration notes with the outline, pin and tap tables made again from the
# final database. Sign-off compares them with the committed notes.
DOC_BUILT := build/doc

integration-tables:
	mkdir -p $(DOC_BUILT)
	PIN_DB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/pin_table.tcl > $(DOC_BUILT)/tables.txt
	python3 scripts/integration_tables.py --doc doc/integration.rst --tables $(DOC_BUILT)/tables.txt \
	  --out $(DOC_BUILT)/integration.rst

# Picture of the routed design
image: $(STAMPS)/route-image

$(eval $(call keyed,route-image,final,flow/route_image.tcl $(COMMON),$(WORK)/pictures/route.png))

do-route-image:
	$(call stage,route_image,7_3_route_image)

# ------------------------------------------------------------------------------
# Timing of one mode at a time
# ------------------------------------------------------------------------------

# TIMING_ODB names the database. After the tree the clocks are propagated,
# and TIMING_PARASITICS chooses placement, global_routing or spef.
MODES             := func shift capture bist
TIMING_ODB        ?= 3_place
TIMING_PARASITICS ?= placement

.PHONY: timing $(addprefix timing-,$(MODES))
timing: $(addprefix timing-,$(MODES))
	@grep -h "setup WNS" $(foreach mode,$(MODES),$(REPORTS)/timing_$(TIMING_ODB)_$(mode).txt)

$(addprefix timing-,$(MODES)): timing-%: vars
	export SIGNOFF_MODE=$* TIMING_MODE=$* TIMING_ODB=$(TIMING_ODB) TIMING_PARASITICS=$(TIMING_PARASITICS) \
	  TIMING_SDC=$(CURDIR)/constraints/echo_canceller.sdc && \
	  $(call stage,report_timing,8_timing_$(TIMING_ODB)_$*)

# ------------------------------------------------------------------------------
# CI: synthesis through global placement, with the flow's own checks
# ------------------------------------------------------------------------------

flow-ci: export FLOW_STRICT = 1
flow-ci:
	$(MAKE) synth
	$(MAKE) vars do-scan do-floorplan do-pdn do-global-place do-stitch do-spares

# ------------------------------------------------------------------------------
# Sign-off: every stage to GDS and the views, sign-off, the own checks
# ------------------------------------------------------------------------------

SIGNOFF_THREADS ?= 8

# RECORD=1 writes the run's main figures to runs/signoff.csv instead of
# comparing them, for a run after a change that is meant to move them
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record)

# The own checks run whatever sign-off finds, and the maps of drop and
# current density then join the hand-off views, with the BIST march's power,
# drop and density beside the workload's. The own checks run four at a
# time, since the strict antenna deck alone takes over half an hour. The
# target fails if any of them does.
signoff:
	$(MAKE) gds handoff image
	$(MAKE) views-built integration-tables
	status=0; signoff run signoff/echo_canceller.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) || status=$$?; \
	$(MAKE) -k -j 4 checks || status=1; \
	$(MAKE) ir-maps || status=1; \
	$(MAKE) bist-ir BIST_THREADS=$(SIGNOFF_THREADS) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)

# Own checks and the test command
include scripts/checks.mk scripts/reset_xcheck.mk
