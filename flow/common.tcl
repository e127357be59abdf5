# ==============================================================================
# common.tcl: stage database loading, saving and flow checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Loading and saving
# ------------------------------------------------------------------------------

proc load_stage { odb } {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(RESULTS_DIR)/$odb
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage { name } {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$name.sdc
  puts "Wrote $::env(RESULTS_DIR)/$name.odb"
}

# The SDC is read from the project on every stage, so that a constraint edit
# needs no new synthesis. It describes the sign-off mode that SIGNOFF_MODE
# names, func unless a stage has chosen another. An object that matches
# nothing fails a strict run.
proc read_constraints { { mode "" } } {
  if { $mode ne "" } {
    set ::env(SIGNOFF_MODE) $mode
  } elseif { ![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq "" } {
    set ::env(SIGNOFF_MODE) func
  }
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(STA-0363|STA-0366|STA-0367|STA-0364|STA-0471).*$} $messages]
  if { [llength $unmatched] > 0 } {
    flow_fail "constraints match nothing: [join $unmatched { }]"
  }
}

# Signal and clock layers and the global routing adjustments. The placer's
# congestion estimate reads them as well.
proc set_routing { } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach { layer adjustment } $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ------------------------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------------------------

# A strict run (FLOW_STRICT = 1, set by make flow-ci) stops on the first
# failed check. Other runs report it and go on.
proc flow_fail { message } {
  if { [info exists ::env(FLOW_STRICT)] && $::env(FLOW_STRICT) == 1 } {
    utl::error FLW 1 $message
  }
  utl::warn FLW 2 $message
}

proc check_constrained { } {
  if { ![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks] } {
    flow_fail "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

proc check_macros { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] { list $inst [[$inst getMaster] isBlock] }] 1]
  set boxes {}
  foreach entry $macros {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isFixed] } {
      flow_fail "macro $name is not fixed"
    }
    if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
         [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      flow_fail "macro $name lies outside the die"
    }
    set location [$inst getLocation]
    if { [lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0 } {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        flow_fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
  puts "Macro check: [llength $macros] macros"
}

proc check_supplies { args } {
  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr floating
        if { $floating <= 10 } {
          puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if { $floating > 0 } {
    flow_fail "$floating supply pins are not on a supply net"
  }
  foreach net_name {VDD VSS} {
    if { [catch { check_power_grid -net $net_name {*}$args } message] } {
      flow_fail "power grid of $net_name is not connected: $message"
    }
  }
}

# Signal nets over the kit's fanout limit of 8, which every repair must leave
# none of. Clock nets are the tree's and are checked in their own stage.
# Antenna diodes are not counted: they have no timing arc, and the routed
# check of run 16, which counted them, warned of 11 nets.
proc check_fanout { } {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pins 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE) } {
        incr pins
      }
    }
    set loads [expr { $pins + [llength [$net getBTerms]] - 1 }]
    if { $loads > 8 } {
      lappend over "[$net getName] ($loads)"
    }
  }
  if { [llength $over] > 0 } {
    flow_fail "[llength $over] signal nets drive more than 8 loads: [lrange $over 0 9]"
  }
  puts "Fanout check: [llength $over] signal nets over 8 loads"
}

# ------------------------------------------------------------------------------
# Modes and timing summary
# ------------------------------------------------------------------------------

# Repair and reports time the sign-off modes one at a time, with their case
# values: func and capture at the core period, shift at the scan period. A
# merged mode with test_mode free put paths from test_mode, which every
# sign-off mode holds constant, at the top of the repair's list (run 13:
# -1.279 ns after the ECO). bist times as func with the banks' BIST enables
# held, so the flow leaves it to sign-off.
set ::setup_modes {func capture}
set ::hold_modes  {func capture shift}
set ::parasitics_source {}

# The stage's parasitics: placement, global_routing, or spef with a list of
# corner and file pairs. They are loaded again after each read of the
# constraints, whose port loads they would otherwise miss.
proc use_parasitics { kind { paths {} } } {
  set ::parasitics_source [list $kind $paths]
  load_parasitics
}

proc load_parasitics { } {
  lassign $::parasitics_source kind paths
  switch $kind {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef           { read_corner_parasitics $paths }
    ""             { }
    default        { utl::error FLW 41 "unknown parasitics $kind" }
  }
}

proc use_mode { mode } {
  if { [info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq $mode } {
    return
  }
  read_constraints $mode
  load_parasitics
}

proc repair_setup_modes { args } {
  foreach mode $::setup_modes {
    use_mode $mode
    repair_timing -setup {*}$args
  }
  use_mode func
}

# Electrical repair and port buffering see scan_en and test_mode free.
# Every sign-off mode holds them constant, and the resizer leaves a net under
# case analysis alone, which left scan_en driving all 8,894 scan flops
# unbuffered (run 14). The mode's constraints are read again afterwards.
proc free_test_controls { } {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc repair_design_free { args } {
  free_test_controls
  repair_design {*}$args
  read_constraints
  load_parasitics
}

# Hold is repaired with func last: a repair keeps setup only in the mode at
# hand, and func is the one that binds.
proc repair_hold_modes { args } {
  foreach mode [lreverse $::hold_modes] {
    use_mode $mode
    repair_timing -hold {*}$args
  }
  use_mode func
}

# Setup and hold in each mode at every corner of the session, printed and
# kept in stage_timing.txt with the stage's label, with the worst setup
# endpoint of each mode for comparison with sign-off's report
proc report_corners { label { modes "" } } {
  if { $modes eq "" } {
    set modes $::hold_modes
  }
  set lines {}
  foreach mode $modes {
    use_mode $mode
    foreach corner $::env(CORNERS) {
      lappend lines [format "%-24s %-7s %-4s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f ns" \
        $label $mode $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if { $path ne "" } {
      lappend lines [format "%-24s %-7s worst setup endpoint %s (%.3f ns)" $label $mode \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  use_mode func
  set text [join $lines "\n"]
  puts $text
  set handle [open $::env(REPORTS_DIR)/stage_timing.txt a]
  puts $handle $text
  close $handle
}

# ------------------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------------------

# The kit's flow ships one set of extraction rules, nominal. Each corner's
# SPEF is that extraction with its capacitance scaled by the corner's factor
# (RCX_CAP_SCALE_SLOW, RCX_CAP_SCALE_FAST), and is read back into its own
# corner.
proc extract_corners { stem } {
  if { ![info exists ::process_corner_defined] } {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scaled 1.0
  set paths {}
  foreach corner $::env(CORNERS) {
    set scale $::env(RCX_CAP_SCALE_[string toupper $corner])
    set factor [expr { $scale / $scaled }]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set scaled $scale
    set path $::env(RESULTS_DIR)/${stem}_$corner.spef
    write_spef $path
    lappend paths $corner $path
  }
  return $paths
}

proc read_corner_parasitics { paths } {
  foreach { corner path } $paths {
    read_spef -corner $corner $path
  }
}
