# ==============================================================================
# cts_repair.tcl: setup and hold repair on the built tree
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 4_2_cts_branches.odb
set_routing
use_parasitics placement

# The port delays count from the measured register mean once the tree is
# built, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints
load_parasitics
report_corners "before repair" func

# Electrical repair leaves the clock nets alone
repair_design_free -match_cell_footprint -slew_margin $::env(REPAIR_SLEW_MARGIN) \
  -cap_margin $::env(REPAIR_CAP_MARGIN)

# Setup first without new buffers, for the reason given in resize.tcl, then
# hold at the fast corner with a margin, keeping setup where it is. Setup
# repair is capped: uncapped, its first pass over 6,700 failing endpoints
# had not ended after 15 minutes.
repair_setup_modes -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(CTS_SETUP_ITERATIONS) -skip_last_gasp -skip_buffering \
  -max_utilization $::env(MAX_UTILIZATION) -match_cell_footprint
repair_hold_modes -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -match_cell_footprint

detailed_placement
optimize_mirroring
if { [catch { check_placement -verbose } message] } {
  flow_fail "placement after repair is not legal: $message"
}
global_connect
load_parasitics
report_corners "after repair"
report_design_area
check_supplies

save_stage 4_cts
