# ==============================================================================
# global_place.tcl: timing and routability driven global placement
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 2_floorplan.odb
set_routing
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# East port fence
# ------------------------------------------------------------------------------

# The east output registers stand in a fence along the east core edge,
# beside their pins, so that each drives its port over a short wire. Left
# free, placement pulled them towards their sources (run 13: out_q[3] drove
# 300 fF of wire through two hold buffers and missed its budget by 37 ps).
set core [$block getCoreArea]
set pin_low  ""
set pin_high ""
foreach bterm [$block getBTerms] {
  if { ![string match out_* [$bterm getName]] } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set pin_low  [expr { $pin_low eq "" ? $y : min($pin_low, $y) }]
    set pin_high [expr { $pin_high eq "" ? $y : max($pin_high, $y) }]
  }
}
set reach [ord::microns_to_dbu $::env(PORT_FENCE_REACH)]
set depth [ord::microns_to_dbu $::env(PORT_FENCE_DEPTH)]
set region [odb::dbRegion_create $block east_port_registers]
odb::dbBox_create $region [expr { [$core xMax] - $depth }] [expr { $pin_low - $reach }] \
  [$core xMax] [expr { $pin_high + $reach }]
set group [odb::dbGroup_create $region east_port_registers]
set fenced 0
foreach inst [$block getInsts] {
  if { [regexp {^u_east_tx\.out_} [$inst getName]] } {
    $group addInst $inst
    incr fenced
  }
}
puts [format "East port fence: %d registers in %.1f x %.1f um" $fenced \
  $::env(PORT_FENCE_DEPTH) [ord::dbu_to_microns [expr { $pin_high - $pin_low + 2 * $reach }]]]
if { $fenced == 0 } {
  flow_fail "no east output register found for the port fence"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Pins and SRAMs are fixed by the floorplan. The timing-driven passes keep
# their repair buffers (about 13% of the cell area): with a virtual repair
# only, the slow-corner WNS after placement was -5.9 ns against -2.3 ns.
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

global_connect
estimate_parasitics -placement
report_design_area
check_macros

save_stage 3_1_place_gp
