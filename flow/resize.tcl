# ==============================================================================
# resize.tcl: port buffers, electrical repair and tie cells after placement
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 3_2_place_spares.odb
set_routing
use_parasitics placement

# Every port that switches gets its own buffer at the pin, the scan enable
# and test mode too.
free_test_controls
buffer_ports
repair_design_free -match_cell_footprint

set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
check_fanout

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

# repair_design buffers the wide select and valid nets for fanout and slew
# alone, with chains of small buffers that cost 3 to 4 ns on the worst
# paths. A setup pass sizes them with placement parasitics. It inserts no
# buffers, because its rebuffering strung 25 sg13g2_buf_1 in series on the
# worst residual path (2.5 ns after legalization).
repair_setup_modes -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp \
  -skip_buffering -max_utilization $::env(MAX_UTILIZATION) -match_cell_footprint

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_3_place_resized
