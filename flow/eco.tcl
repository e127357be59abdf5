# ==============================================================================
# eco.tcl: electrical, setup and hold fixes on the filled database
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 5_3_fill.odb
set_routing
set block [ord::get_db_block]

# The fill stage's SPEF at both corners, with the constraints read after it
# so that the port delays follow the routed tree's mean. The SPEF is read
# again after the constraints, whose port loads it would otherwise miss.
proc routed_timing { label paths } {
  read_corner_parasitics $paths
  set ::clock_tree_built 1
  read_constraints
  read_corner_parasitics $paths
  report_corners $label
}

set fill_paths {}
foreach corner $::env(CORNERS) {
  lappend fill_paths $corner $::env(RESULTS_DIR)/5_3_fill_$corner.spef
}
routed_timing "routed" $fill_paths

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A round removes the fill; repairs slew and capacitance with a margin, then
# setup with a margin, then hold; legalizes; and reroutes the nets of every
# cell that was added, resized or moved. Antennas on the rerouted nets are
# repaired, and the fill then goes back in.
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc strip_wire { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set setup_slack [sta::worst_slack -max -scene slow]
set hold_slack [tcl::mathfunc::min [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns before repair" $setup_slack $hold_slack]
if { $::env(ECO_REPAIR_DESIGN) || $::env(ECO_REPAIR_SETUP) || $::env(ECO_REPAIR_HOLD) } {
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  if { $::env(ECO_REPAIR_DESIGN) } {
    repair_design -match_cell_footprint -slew_margin $::env(REPAIR_SLEW_MARGIN) \
      -cap_margin $::env(REPAIR_CAP_MARGIN)
  }
  if { $::env(ECO_REPAIR_SETUP) } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
      -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_last_gasp \
      -max_utilization $::env(MAX_UTILIZATION) -match_cell_footprint
  }
  if { $::env(ECO_REPAIR_HOLD) } {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
      -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -match_cell_footprint
  }
  detailed_placement

  set touched [dict create]
  dict for { name state } [cell_states] {
    if { [dict exists $before $name] && [dict get $before $name] == $state } {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }

  # The router rejects a wire that it misreads as diagonal (DRT-1010). Such
  # a net is stripped and the route tried again.
  puts "ECO: [dict size $touched] nets to reroute"
  dict for { name net } $touched {
    strip_wire $net
  }
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set matches [regexp -all -inline -line {DRT-1010.* on net (\S+)} $log]
    set names [lsort -unique [lmap { line name } $matches { set name }]]
    if { $attempt == $::env(ECO_ROUTE_ATTEMPTS) || [llength $names] == 0 } {
      utl::error FLW 50 "ECO routing failed: $message"
    }
    puts "ECO: router rejected [llength $names] nets, attempt $attempt"
    foreach name $names {
      strip_wire [$block findNet $name]
    }
  }

  # Diode rounds on the rerouted wires, as in the routing stage
  for { set round 1 } { $round <= $::env(ECO_ANTENNA_ROUNDS) } { incr round } {
    if { [check_antennas] == 0 } {
      break
    }
    repair_antennas $::env(ANTENNA_DIODE)
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  set changed 1
} else {
  puts "ECO: no repair enabled"
  set changed 0
}

if { ![design_is_routed] } {
  flow_fail "nets are left unrouted after the ECO"
}
if { [catch { check_placement -verbose } message] } {
  flow_fail "placement after the ECO is not legal: $message"
}
save_stage 6_1_eco

# Timing of the saved database, extracted afresh after an edit
if { $changed } {
  routed_timing "after ECO" [extract_corners 6_1_eco]
}
