# ==============================================================================
# clock_branches.tcl: early SRAM branches, leaf lifts and late port branches
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage 4_1_cts_tree.odb
set_routing

set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/cts_tree.txt
set report_lines {}
lassign [port_location clk] pin_x pin_y

# ------------------------------------------------------------------------------
# SRAM branches
# ------------------------------------------------------------------------------

# Each column's SRAM root at the pin drives the regions' SRAM drivers
# (cts.tcl). Long clock nets, the trunks to the regions' anchors among them,
# get repeaters.
set sram_pins [sram_clock_pins]
set sram_roots [lmap side {west east} { $block findInst clkbuf_sram_$side }]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_WIRE_LENGTH)

# The builder's top levels can exceed the kit's fanout limit of 8 (run 06:
# 16 loads on the tck root)
puts "Clock nets split for fanout: [split_clock_fanout $::env(CTS_MAX_FANOUT) $::env(CTS_FANOUT_CELL)]"

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_pins [port_register_clock_pins]
lappend report_lines "Built tree" {*}[arrival_summary $port_pins]

# Region roots: the roots ahead of the clock gates first, then the roots
# behind them, each padded one stage a round until its flops' mean reaches
# the target
set clk_roots {}
set gate_roots {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_region_(clk_.*)$} [$inst getName]] } {
    lappend clk_roots [string range [$inst getName] 14 end]
  } elseif { [regexp {^clkbuf_region_(gate.*)$} [$inst getName]] } {
    lappend gate_roots [string range [$inst getName] 14 end]
  }
}
foreach roots [list $clk_roots $gate_roots] kind {free gated} {
  for { set round 1 } { $round <= $::env(CTS_REGION_ROUNDS) } { incr round } {
    set padded [pad_region_roots $roots $::env(CTS_REGION_TARGET) $::env(CTS_REGION_PAD_CELL) pad]
    puts "Region pad round $round, $kind roots: $padded padded"
    if { $padded == 0 } {
      break
    }
    estimate_parasitics -placement
  }
}
set region_lines [list [format "%-28s %6s %8s %8s %8s" "region root" flops min mean max]]
foreach root [concat $clk_roots $gate_roots] {
  set pins [net_flop_pins [$block findNet clknet_region_$root]]
  lappend region_lines [format "%-28s %6d %8.3f %8.3f %8.3f" $root {*}[figures [lmap pin $pins { arrival $pin }]]]
}
lappend report_lines "" "After region pads" {*}[arrival_summary $port_pins] "" {*}$region_lines

# Leaves: every group of flops whose latest arrival is under the floor gets
# one more stage, so that the register tree is tight around its mean.
for { set round 1 } { $round <= $::env(CTS_LIFT_ROUNDS) } { incr round } {
  set lifted [lift_leaves $port_pins $::env(CTS_FLOOR) $::env(CTS_LIFT_CELL) lift_$round]
  puts "Leaf lift round $round: $lifted groups"
  if { $lifted == 0 } {
    break
  }
  estimate_parasitics -placement
}
lappend report_lines "" "After leaf lifts" {*}[arrival_summary $port_pins]

# Late leaves move to earlier nets nearby. A move loads its new net, so a
# round that makes the latest flop later goes back (run 21's tree trial:
# 2.937 to 2.999 ns) and ends the rehang.
for { set round 1 } { $round <= $::env(CTS_REHANG_ROUNDS) } { incr round } {
  set latest [latest_flop_arrival]
  set ::rehang_moves {}
  set moved [rehang_late_leaves $port_pins $::env(CTS_LATE_CEILING) $::env(CTS_FLOOR) \
    $::env(CTS_REHANG_RADIUS) $::env(CTS_MAX_FANOUT)]
  puts "Late leaf round $round: $moved leaves moved"
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
  set after [latest_flop_arrival]
  if { $after > $latest } {
    puts [format "Late leaf round %d: latest flop %.3f ns after %.3f ns, %d moves back" \
            $round $after $latest [revert_rehang]]
    estimate_parasitics -placement
    break
  }
}
lappend report_lines "" "After late leaves" {*}[arrival_summary $port_pins]

# Port registers: late branches, one group of pins on a leaf net at a time,
# aimed at the window shifted by the routed tree's offset
lassign $::env(CTS_PORT_WINDOW) port_low port_high
set port_low [expr { $port_low + $::env(CTS_PORT_OFFSET) }]
set port_high [expr { $port_high + $::env(CTS_PORT_OFFSET) }]
for { set round 1 } { $round <= $::env(CTS_PORT_ROUNDS) } { incr round } {
  set delayed [delay_port_registers $port_pins $port_low $port_high port_$round]
  puts "Port branch round $round: $delayed groups"
  if { $delayed == 0 } {
    break
  }
  estimate_parasitics -placement
}

# SRAM lead: each column's root gets stages in front of it until the lead of
# its pins on the register mean is within half a stage of the window's centre.
lassign $::env(CTS_SRAM_LEAD_WINDOW) lead_low lead_high
set lead_target [expr { ($lead_low + $lead_high) / 2.0 }]
set die_middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
foreach side {west east} root $sram_roots {
  set pins {}
  foreach iterm $sram_pins {
    set west [expr { [[[$iterm getInst] getBBox] xMax] < $die_middle }]
    if { $west == ($side == "west") } {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  for { set round 1 } { $round <= $::env(CTS_SRAM_ROUNDS) } { incr round } {
    set lead [expr { [register_mean] - [lindex [figures [lmap pin $pins { arrival $pin }]] 2] }]
    puts [format "SRAM %s column, round %d: lead %.3f ns" $side $round $lead]
    if { $lead - $lead_target <= $::env(CTS_SRAM_STAGE) / 2.0 } {
      break
    }
    set load [get_pins [$root getName]/A]
    insert_buffer -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
      -buffer_cell $::env(CTS_SRAM_DELAY_CELL) -location [centroid [list $load]] \
      -buffer_name clkbuf_sram_${side}_delay_$round -net_name clknet_sram_${side}_delay_$round
    estimate_parasitics -placement
  }
}

# ------------------------------------------------------------------------------
# Legal placement and report
# ------------------------------------------------------------------------------

detailed_placement
if { [catch { check_placement -verbose } message] } {
  flow_fail "placement after the tree is not legal: $message"
}
global_connect
estimate_parasitics -placement

lappend report_lines "" "Placed tree" {*}[arrival_summary $port_pins]
set lead [sram_lead $sram_pins]
lappend report_lines [format "SRAM lead on the register mean: %.3f to %.3f ns (window %s ns)" {*}$lead $::env(CTS_SRAM_LEAD_WINDOW)]
set handle [open $report_path w]
puts $handle [join $report_lines "\n"]
close $handle
puts [join $report_lines "\n"]

check_macros
save_stage 4_2_cts_branches
