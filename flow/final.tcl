# ==============================================================================
# final.tcl: final database, DEF, netlist, parasitics and timing
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
load_stage 6_2_eco.odb
set_routing
global_connect
check_supplies
check_fanout
if { [check_macro_diodes $::env(REPORTS_DIR)/macro_diodes.txt] > 0 } {
  flow_fail "SRAM inputs or gates that SRAMs drive are left without a diode"
}

save_stage 6_final
write_def $::env(RESULTS_DIR)/6_final.def

# Netlist without fill. The antenna diodes stay, since the SPEF names their
# pins and the Liberty has a view of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match CORE_SPACER [$master getType]] || [string match *fill* [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

set paths [extract_corners 6_final]
read_corner_parasitics $paths
set ::clock_tree_built 1
read_constraints func
use_parasitics spef $paths
report_corners "final"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
