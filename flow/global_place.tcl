# ==============================================================================
# global_place.tcl: timing and routability driven global placement
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 2_floorplan.odb
set_routing
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# East output registers
# ------------------------------------------------------------------------------

# Each east output register goes to the east core edge, on the row of its
# pin, so that it drives its port over a short wire. Left where placement
# put it, out_q[3] drove 300 fF of wire through two hold buffers and
# missed its budget by 37 ps (run 13). A placement fence around them made
# the timing-driven placer's buffering fail (RSZ-2008, run 14). Moved there
# after placement, their data inputs were left with long wires, and one
# of them, u_east_tx.out_i[7], missed setup by 11 ps with 1.42 ns of wire
# delay (run 16). They are therefore fixed (FIRM) at the edge before
# placement, which then places their fan-in against them, and set PLACED
# after it.
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set east_registers {}
set row_edge [dict create]
foreach bterm [$block getBTerms] {
  if { ![string match out_* [$bterm getName]] } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver == "NULL" || ![regexp {^u_east_tx\.out_} [[$driver getInst] getName]] } {
    flow_fail "[$bterm getName] is not driven by its output register"
    continue
  }
  set inst [$driver getInst]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set row ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if { [$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax] && [$row_box xMax] == [$core xMax] } {
      set row $candidate
      break
    }
  }
  if { $row eq "" } {
    flow_fail "no row at the east edge beside [$bterm getName]"
    continue
  }
  # A second register on one row goes to the west of the first
  set row_name [$row getName]
  set edge [expr { [dict exists $row_edge $row_name] ? [dict get $row_edge $row_name] : [$core xMax] }]
  set width [expr { int(ceil(double([[$inst getMaster] getWidth]) / $site_width)) * $site_width }]
  set x [expr { $edge - $width }]
  dict set row_edge $row_name $x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend east_registers $inst
}
puts "East output registers fixed at the edge: [llength $east_registers]"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Pins and SRAMs are fixed by the floorplan. The timing-driven passes keep
# their repair buffers (about 13% of the cell area): with a virtual repair
# only, the slow-corner WNS after placement was -5.9 ns against -2.3 ns.
# The east output nets keep the register as their driver.
set east_nets {}
foreach bterm [$block getBTerms] {
  if { [string match out_* [$bterm getName]] } {
    lappend east_nets [get_nets [[$bterm getNet] getName]]
  }
}
set_dont_touch $east_nets

# The timing-driven passes buffer the scan enable too
free_test_controls
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)
unset_dont_touch $east_nets

# Detailed placement may legalize the registers by a site or a row
foreach inst $east_registers {
  $inst setPlacementStatus PLACED
}

global_connect
estimate_parasitics -placement
report_design_area
check_macros

save_stage 3_1_place_gp
