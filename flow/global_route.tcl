# ==============================================================================
# global_route.tcl: global routing, hold check and antenna repair
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
load_stage 4_cts.odb
set_routing

# Diodes at the SRAMs' inputs and at the gates that they drive, legalized
# before the first route
add_macro_diodes
global_connect
detailed_placement
if { [catch { check_placement -verbose } message] } {
  flow_fail "placement after the macro diodes is not legal: $message"
}

# Global routing sees less of Metal2 and Metal3 than the placer did, which
# moves long wires up to Metal4 and Metal5 and keeps the crowded lower
# layers easy for the detailed router.
foreach { layer adjustment } $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -verbose

use_parasitics global_routing
report_corners "global route" func

# ------------------------------------------------------------------------------
# Repair with routed wires
# ------------------------------------------------------------------------------

# Slew and capacitance from the routed lengths with a margin, setup with
# buffers allowed, then hold. Each edit is legalized and its nets routed
# again incrementally.
global_route -start_incremental
repair_design_free -match_cell_footprint -slew_margin $::env(REPAIR_SLEW_MARGIN) \
  -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_setup_modes -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(GRT_SETUP_ITERATIONS) -skip_last_gasp \
  -max_utilization $::env(MAX_UTILIZATION) -match_cell_footprint
if { $::env(GRT_REPAIR_HOLD) } {
  repair_hold_modes -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -match_cell_footprint
}
add_macro_diodes
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "global route repaired" func

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes with a margin on the ratio, so that the detailed router's detours
# stay under the limit
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN)
if { [catch { check_placement -verbose } message] } {
  flow_fail "placement after antenna repair is not legal: $message"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
if { [check_macro_diodes $::env(REPORTS_DIR)/grt_macro_diodes.txt] > 0 } {
  flow_fail "SRAM inputs or gates that SRAMs drive are left without a diode"
}

global_connect
estimate_parasitics -global_routing
report_corners "global route final"
report_design_area
write_guides $::env(RESULTS_DIR)/route.guide
save_stage 5_1_grt
