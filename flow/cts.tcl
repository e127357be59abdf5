# ==============================================================================
# cts.tcl: clk and tck register trees and the SRAM branch roots
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage 3_place.odb
set_routing

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The SRAM clock pins leave the clk net while the register tree is built, so
# that the builder neither balances them against the flops nor hangs them on
# its own macro tree. They get their own early branches below.
set sram_pins [sram_clock_pins]
foreach iterm $sram_pins {
  $iterm disconnect
}

repair_clock_inverters

# Each clock net that the builder would balance across the die (clk's flops
# and clock gates, and each gate's flops) is split by region first, so that
# the builder's trees stay inside a region and no tree wire crosses a bank
# column ('Clock regions' in clock_tree.tcl). The regions' roots are padded
# to one mean arrival by clock_branches.tcl.
set region_nets [split_net_by_region [$block findNet clk] $::env(CTS_REGION_CELL) clk 1]
set gate_index 0
foreach inst [$block getInsts] {
  if { ![regexp {gcp} [[$inst getMaster] getName]] } {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output $iterm
    }
  }
  if { $output eq "" } {
    continue
  }
  # A gate drives one strong buffer beside it, which drives the regions'
  # roots
  lassign [$inst getLocation] gate_x gate_y
  set gate_net [$output getNet]
  set root_net [clock_buffer $::env(CTS_REGION_CELL) clkbuf_gate$gate_index clknet_gate$gate_index \
                  [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] $gate_net]
  foreach iterm [$gate_net getITerms] {
    if { ![$iterm isOutputSignal] && [$iterm getInst] != [$block findInst clkbuf_gate$gate_index] } {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  lappend region_nets {*}[split_net_by_region $root_net $::env(CTS_REGION_CELL) gate$gate_index]
  incr gate_index
}
puts "Clock region nets: [llength $region_nets] behind clk and $gate_index clock gates"
clock_tree_synthesis -clk_nets [concat $region_nets tck] {*}$::env(CTS_ARGS)

# The builder leaves the port to drive the wire up to the tree's root at the
# die centre, which costs 0.45 ns and a 0.54 ns slew at the pin. A root
# buffer at the pin drives the trunk instead. The trunk is shorter than the
# 1,470 um at which a repeater starts to pay for itself.
lassign [port_location clk] pin_x pin_y
insert_buffer -net clk -buffer_cell $::env(CTS_ROOT_CELL) \
  -location [list $pin_x [expr { $pin_y + $::env(CTS_ROOT_OFFSET) }]] \
  -buffer_name clkbuf_root -net_name clk_trunk
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]

# The register tree hangs behind one more stage than the SRAM branches, so
# that the SRAM pins can lead the register mean.
insert_buffer -net [[[$root findITerm X] getNet] getName] -buffer_cell $::env(CTS_REGISTER_ROOT_CELL) \
  -location [list $pin_x [expr { $pin_y + $::env(CTS_ROOT_OFFSET) + 4.0 }]] \
  -buffer_name clkbuf_register_root -net_name clk_registers

# ------------------------------------------------------------------------------
# SRAM branches
# ------------------------------------------------------------------------------

# One branch root for each SRAM column, on the trunk at the pin
set trunk [[$root findITerm X] getNet]
set die_middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
foreach side {west east} step {-1 1} {
  set name clkbuf_sram_$side
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_ROOT_CELL)] $name]
  $inst setLocation [expr { [ord::microns_to_dbu $pin_x] + $step * [ord::microns_to_dbu 12.0] }] \
    [ord::microns_to_dbu [expr { $pin_y + $::env(CTS_ROOT_OFFSET) }]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $trunk
  set net [odb::dbNet_create $block clk_sram_$side]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
}

# Each region's SRAM clock pins (two banks of a lane band, or one bank of
# the residual band) hang on one driver: in a lane band at the region's
# anchor in the spine, in the residual band at the pins' centroid. A bank's
# four clock pins lie within 30 um, and eight loads are the kit's limit.
set sram_groups [dict create]
foreach iterm $sram_pins {
  set box [[$iterm getInst] getBBox]
  set side [expr { [$box xMax] < $die_middle ? "west" : "east" }]
  dict lappend sram_groups [list [iterm_region $iterm] $side] $iterm
}
dict for { key iterms } $sram_groups {
  lassign $key region side
  if { [string match lane* $region] } {
    lassign [clock_region_anchor $region] x y
  } else {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found ix iy
      set x [expr { $x + [ord::dbu_to_microns $ix] }]
      set y [expr { $y + [ord::dbu_to_microns $iy] - $::env(CTS_REGION_INSET) }]
    }
    set x [expr { $x / [llength $iterms] }]
    set y [expr { $y / [llength $iterms] }]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_ROOT_CELL)] \
              clkbuf_sram_${region}_$side]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$block findNet clk_sram_$side]
  set net [odb::dbNet_create $block clknet_sram_${region}_$side]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "SRAM clock driver clkbuf_sram_${region}_$side: [llength $iterms] pins"
}

global_connect
detailed_placement
if { [catch { check_placement -verbose } message] } {
  flow_fail "placement after the tree is not legal: $message"
}
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt
save_stage 4_1_cts_tree
