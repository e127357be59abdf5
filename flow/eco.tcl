# ==============================================================================
# eco.tcl: electrical, setup and hold fixes on the filled database
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
# Two rounds, each a stage of its own on the database that the one before
# wrote, with that database's extraction: the first trims the clock and
# repairs with buffers allowed, the second repairs by sizing what the first
# added, once its wires are routed and extracted.
set round $::env(ECO_ROUND)
set source [expr { $round == 1 ? "5_3_fill" : "6_[expr { $round - 1 }]_eco" }]
set target 6_${round}_eco
load_stage $source.odb
set_routing
set block [ord::get_db_block]

# The fill stage's SPEF at both corners, with the constraints read after it
# so that the port delays follow the routed tree's mean. The SPEF is read
# again after the constraints, whose port loads it would otherwise miss.
proc routed_timing { label paths { modes "" } } {
  read_corner_parasitics $paths
  set ::clock_tree_built 1
  read_constraints func
  use_parasitics spef $paths
  report_corners $label $modes
}

set source_paths {}
foreach corner $::env(CORNERS) {
  lappend source_paths $corner $::env(RESULTS_DIR)/${source}_$corner.spef
}
routed_timing "before ECO round $round" $source_paths func
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A round removes the fill; repairs setup with a margin, then hold, then
# slew and capacitance; legalizes; and reroutes the nets of every cell that
# was added, resized or moved. Antennas on the rerouted nets are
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

# SRAM data inputs over the given slew get a buffer at the pin, so that the
# long wire ends at a standard-cell input, whose limit is four times the
# SRAM's (run 10: a sg13g2_buf_4 drove 0.34 pF into one address pin)
proc buffer_macro_inputs { master slew cell } {
  set count 0
  foreach macro [get_cells -hierarchical -filter "ref_name == $master" *] {
    set inst [sta::sta_to_db_inst $macro]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if { [string match *CLK $name] || [get_property $pin slew_max] <= $slew } {
        continue
      }
      set box [[$inst findITerm $name] getBBox]
      set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      incr count
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_cell $cell -location [list $x $y] \
        -buffer_name sram_input_buffer_$count -net_name sram_input_$count
    }
  }
  puts "SRAM inputs buffered: $count"
  return $count
}

# Diodes of the SRAM pins. The detailed placer treats the pin edges'
# partial blockages as full, so the rows under them stay empty and a diode
# legalized from a pin in a crowded channel can land beyond the reach (run
# 29: 80 pins of two SRAMs at global route). Those blockages serve global
# placement only, so the ECO removes them, places each missing diode itself
# at the free run of sites nearest the pin in any row, and leaves to the
# placer only what finds none within the reach.
proc remove_pin_edge_blockages { } {
  set count 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { [$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] == $::env(PIN_EDGE_DENSITY) } {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  puts "Pin-edge blockages removed: $count"
}

proc add_macro_diodes_at_free_sites { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set width [$master getWidth]
  set reach [ord::microns_to_dbu $::env(MACRO_DIODE_REACH)]
  lassign [macro_diode_missing] count missing
  if { [llength $missing] == 0 } {
    puts "Macro diodes: $count SRAM inputs and driven gates, 0 without a diode"
    return 0
  }

  # Rows within the reach of a missing pin, and what occupies them
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach site $missing {
      set y [lindex $site 5]
      if { abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $reach } {
        lappend rows $row
        break
      }
    }
  }
  set taken [dict create]
  foreach row $rows {
    dict set taken [$row getName] {}
  }
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set rbox [$row getBBox]
      if { [$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin] && [$box xMax] > [$rbox xMin] \
             && [$box xMin] < [$rbox xMax] } {
        dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }

  set next 0
  foreach inst [$block getInsts] {
    if { [regexp {^MACRO_DIODE_([0-9]+)$} [$inst getName] -> index] && $index >= $next } {
      set next [expr { $index + 1 }]
    }
  }
  set added 0
  set left 0
  foreach site $missing {
    lassign $site kind inst iterm net x y
    set best ""
    foreach row $rows {
      set rbox [$row getBBox]
      set row_y [expr { ([$rbox yMin] + [$rbox yMax]) / 2 }]
      if { abs($row_y - $y) > $reach } {
        continue
      }
      set step [[$row getSite] getWidth]
      set origin [$rbox xMin]
      set spans [lsort -integer -index 0 [dict get $taken [$row getName]]]
      set start $origin
      foreach span [concat $spans [list [list [$rbox xMax] [$rbox xMax]]]] {
        lassign $span lo hi
        # Free gap from start to lo: the site-aligned place nearest x
        set want [expr { $x - $width / 2 }]
        set first [expr { $origin + (($start - $origin + $step - 1) / $step) * $step }]
        set last [expr { $origin + (($lo - $width - $origin) / $step) * $step }]
        if { $last >= $first } {
          set px [expr { $origin + round(double($want - $origin) / $step) * $step }]
          set px [expr { min(max($px, $first), $last) }]
          set distance [expr { abs($px + $width / 2 - $x) + abs($row_y - $y) }]
          if { $best eq "" || $distance < [lindex $best 0] } {
            set best [list $distance $row $px]
          }
        }
        set start [expr { max($start, $hi) }]
      }
    }
    set diode [odb::dbInst_create $block $master MACRO_DIODE_$next]
    incr next
    [$diode findITerm A] connect $net
    if { $best ne "" && [lindex $best 0] <= $reach } {
      lassign $best distance row px
      set rbox [$row getBBox]
      $diode setOrient [$row getOrient]
      $diode setLocation $px [$rbox yMin]
      $diode setPlacementStatus PLACED
      dict lappend taken [$row getName] [list $px [expr { $px + $width }]]
      incr added
    } else {
      lassign [macro_diode_place $kind $inst $x $y] dx dy
      $diode setLocation $dx $dy
      $diode setOrient R0
      $diode setPlacementStatus PLACED
      incr left
    }
  }
  puts "Macro diodes: $count SRAM inputs and driven gates, [llength $missing] without a diode, $added added at free sites, $left left to the placer"
  return [expr { $added + $left }]
}

# Slew and capacitance misses on routed wires are fixed by a larger driver
# of the same function, which keeps the extracted wire. A buffer added here
# would be sized without its wire (EST-0027) and can end over the limit
# once routed (run 13: 9 capacitance misses at buffers that the ECO's
# repair_design added). A miss at an input is charged to the net's driver.
# The test controls are left free, as in the earlier repairs.
proc larger_cell { master } {
  if { ![regexp {^(.*)_([0-9]+)$} $master -> family size] } {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if { ![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other] || [get_property $cell dont_use] } {
      continue
    }
    if { $other > $size && ($best eq "" || $other < $best_size) } {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Pins whose slew or capacitance slack is under the margin's share of their
# limit. Sign-off read place26744/X at 0.33 pF against 0.30 pF in run 16,
# where the ECO had left it unsized, which it does only to a pin that its
# own timing passes; so the ECO works to a margin below the limit.
proc electrical_violators { margin } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 20000 -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  set parsed 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+\((VIOLATED|MET)\)} $line -> name limit slack] } {
      incr parsed
      if { $slack < $margin * $limit } {
        lappend pins $name
      }
    }
  }
  if { $parsed == 0 } {
    utl::error FLW 51 "no slew or capacitance check lines were read"
  }
  return [lsort -unique $pins]
}

# A driver that has no larger cell (a one-size gate, an SRAM output or the
# largest buffer) gets a buffer at its output that takes over its loads, so
# that it drives only the short wire to the buffer (run 16: a221oi_1 and
# nand3_1 drivers of long wires at up to 3.15 ns against 2.51 ns, and an
# SRAM data output at 0.07 pF against 0.06 pF). The buffer and both nets
# are rerouted and extracted with the round.
proc buffer_driver { driver cell name } {
  set net [get_nets -of_objects $driver]
  if { [llength [get_ports -quiet -of_objects $net]] > 0 } {
    puts "ECO buffering: [get_full_name $driver] drives a port and is left"
    return 0
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $loads] == 0 } {
    return 0
  }
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell $cell \
    -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net
  return 1
}

# Buffers go in before any cell of the round is resized, and each round
# starts from freshly loaded parasitics: insert_buffer after replace_cell in
# one pass stopped with EST-0104 (inconsistent parasitics state) in a trial
# on the placed database.
proc size_electrical_drivers { rounds } {
  free_test_controls
  set sized 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    if { $round > 1 } {
      load_parasitics
    }
    set drivers [dict create]
    foreach name [electrical_violators $::env(ECO_ELECTRICAL_MARGIN)] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        continue
      }
      if { [get_property $pin direction] ne "output" } {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      # Keyed by pin: an SRAM drives many nets
      foreach driver $pin {
        dict set drivers [get_full_name $driver] [list [get_cells -of_objects $driver] $driver]
      }
    }
    set resize [dict create]
    set buffered 0
    dict for { pin_name entry } $drivers {
      lassign $entry cell driver
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set is_block [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
      set larger [expr { $is_block ? "" : [larger_cell $master] }]
      if { $larger ne "" } {
        dict set resize $name $larger
        continue
      }
      # The driver's net keeps its extracted wire until the round reroutes
      # it, so a pin that is buffered once is left in the later passes
      # (run 18 put three buffers in a row on five pins)
      if { [dict exists $::eco_buffered_pins $pin_name] } {
        continue
      }
      dict set ::eco_buffered_pins $pin_name 1
      incr ::eco_driver_buffers
      set buffer_name eco$::env(ECO_ROUND)_driver_$::eco_driver_buffers
      if { [buffer_driver $driver $::env(ECO_DRIVER_BUFFER) $buffer_name] } {
        puts "ECO buffering: $pin_name ($master) has no larger cell, buffered by $buffer_name"
        incr buffered
      }
    }
    dict for { name larger } $resize {
      replace_cell $name $larger
    }
    set changed [dict size $resize]
    puts "ECO sizing round $round: [dict size $drivers] driver pins within the margin, $changed cells resized, $buffered pins buffered"
    incr sized [expr { $changed + $buffered }]
    if { $changed + $buffered == 0 } {
      break
    }
  }
  read_constraints
  load_parasitics
  return $sized
}
set ::eco_driver_buffers 0
set ::eco_buffered_pins [dict create]

# Register clock pins whose slew at the slow corner is over the limit get
# one stage in front of them, at their centroid, so that the long leaf wire
# ends at a buffer input (run 13: a repeater on the tck tree drove 206 fF to
# three TAP registers, 224 ps at the slow corner and 167.5 ps at typical,
# against sign-off's 150 ps at typical). The SRAM clock pins keep their
# branches, which set their lead.
proc split_slow_clock_sinks { limit cell } {
  set late [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $limit } {
      continue
    }
    dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for { net pins } $late {
    insert_stage $net $pins $cell slew
  }
  puts "Clock nets with slow register pins split: [dict size $late]"
  return [dict size $late]
}

# A port register stage whose clock pins are over the slew limit at the slow
# corner takes the next larger cell of its family until they are within it.
# Trimming chose a sg13g2_buf_1 for a stage of seven north port registers,
# which sign-off read at 155.3 ps at the typical corner against 150 ps
# (run 17). A larger cell clocks the registers earlier (2.677 ns against the
# window's 2.70 ns in a trial on run 17's database), so the stage in front,
# when it drives this stage alone, is then chosen again from the port cells
# to bring the arrivals back into the window with the slews kept.
proc size_slow_port_stages { port_pins limit low high cells } {
  set target [expr { ($low + $high) / 2.0 }]
  set block [ord::get_db_block]
  set sized 0
  dict for { net group } [group_by_net [lmap name $port_pins { get_pins $name }]] {
    set driver [[$block findNet $net] getFirstOutput]
    if { $driver == "NULL" || ![string match clkbuf_port_* [[$driver getInst] getName]] } {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set changed 0
    while { [tcl::mathfunc::max {*}[lmap pin $group { get_property $pin slew_max }]] > $limit } {
      set larger [larger_cell [[$inst getMaster] getName]]
      if { $larger eq "" } {
        puts "Port stage $name: clock pins over $limit ns with no larger cell"
        break
      }
      replace_cell $name $larger
      incr changed
    }
    if { $changed == 0 } {
      continue
    }
    incr sized
    set values [lmap pin $group { arrival $pin }]
    puts [format "Port stage %s: %s for slew, arrivals %.3f to %.3f ns" $name \
      [[$inst getMaster] getName] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if { [tcl::mathfunc::min {*}$values] >= $low && [tcl::mathfunc::max {*}$values] <= $high } {
      continue
    }

    # The stage in front, if it is a port stage that drives this one alone
    set input_net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      }
    }
    if { $input_net eq "" || [llength [$input_net getITerms]] != 2 } {
      continue
    }
    set front [$input_net getFirstOutput]
    if { $front == "NULL" || ![string match clkbuf_port_* [[$front getInst] getName]] } {
      continue
    }
    set front_name [[$front getInst] getName]
    set best [[[$front getInst] getMaster] getName]
    set best_score ""
    foreach cell $cells {
      replace_cell $front_name $cell
      set values [lmap pin $group { arrival $pin }]
      set slew [tcl::mathfunc::max {*}[lmap pin $group { get_property $pin slew_max }]]
      set lowest [tcl::mathfunc::min {*}$values]
      set highest [tcl::mathfunc::max {*}$values]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      set score [expr { 10.0 * (max(0.0, $low - $lowest) + max(0.0, $highest - $high)) \
        + 100.0 * max(0.0, $slew - $limit) + abs($mean - $target) }]
      if { $best_score eq "" || $score < $best_score } {
        set best $cell
        set best_score $score
      }
    }
    replace_cell $front_name $best
    set values [lmap pin $group { arrival $pin }]
    set slew [tcl::mathfunc::max {*}[lmap pin $group { get_property $pin slew_max }]]
    puts [format "Port stage %s: %s in front, arrivals %.3f to %.3f ns, slew %.3f ns" $front_name $best \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $slew]
  }
  puts "Port stages sized for slew: $sized"
  return $sized
}

# A port register that the routed tree clocks after the window joins the
# nearest port stage net whose registers are inside the window and which has
# room under the fanout limit. The tree can reach a leaf through a detour
# that placement did not show (run 18: u_east_tx.out_q[15] at 3.124 ns against
# a mean of 2.463 ns, behind a level that climbs 325 um north and comes back).
# Both nets are rerouted with the round.
set ::eco_rerouted_nets {}

proc rehang_late_port_registers { port_pins low high radius } {
  set block [ord::get_db_block]
  set stages {}
  foreach net [$block getNets] {
    if { ![string match clknet_port_* [$net getName]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set registers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE) } {
        continue
      }
      incr loads
      lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if { $loads == 0 || $loads >= 8 } {
      continue
    }
    set values [lmap pin $registers { arrival $pin }]
    if { [tcl::mathfunc::min {*}$values] < $low || [tcl::mathfunc::max {*}$values] > $high } {
      continue
    }
    lassign [$driver getAvgXY] found stage_x stage_y
    lappend stages [list $net $stage_x $stage_y $loads]
  }
  set moved 0
  foreach name $port_pins {
    set pin [get_pins $name]
    set late [arrival $pin]
    if { $late <= $high } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set region [clock_region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set best ""
    set best_distance [expr { $radius * [$block getDbUnitsPerMicron] }]
    foreach stage $stages {
      lassign $stage net stage_x stage_y loads
      set distance [expr { abs($stage_x - $x) + abs($stage_y - $y) }]
      # A stage across a bank column is far by wire, however near
      if { [clock_region [ord::dbu_to_microns $stage_x] [ord::dbu_to_microns $stage_y]] ne $region } {
        continue
      }
      if { $loads < 8 && $distance < $best_distance } {
        set best $stage
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      puts [format "Late port register %s: %.3f ns, no port stage within %d um" $name $late $radius]
      continue
    }
    set old_net [$iterm getNet]
    set new_net [lindex $best 0]
    $iterm disconnect
    $iterm connect $new_net
    lappend ::eco_rerouted_nets $old_net $new_net
    set index [lsearch -exact $stages $best]
    lset stages $index 3 [expr { [lindex $best 3] + 1 }]
    incr moved
    puts [format "Late port register %s: %.3f ns, moved to %s, %.0f um away" $name $late \
      [$new_net getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
  }
  puts "Late port registers moved: $moved"
  return $moved
}

# A port register group that the routed tree clocks before the window gets
# a stage in front of it, which trimming then sizes: first the groups on a
# net with no port stage, and, after trimming, those that the slowest port
# cell still leaves early. Routing brought the port registers in 0.1 to 0.19
# ns earlier than placement (run 22 at the fill stage: 2.512 to 2.756 ns),
# and trimming alone left 21 of the 92 at 2.617 to 2.70 ns (run 21).
proc delay_early_port_registers { port_pins low cell staged } {
  set block [ord::get_db_block]
  set delayed 0
  dict for { net group } [group_by_net [lmap name $port_pins { get_pins $name }]] {
    set driver [[$block findNet $net] getFirstOutput]
    if { !$staged && $driver != "NULL" && [string match clkbuf_port_* [[$driver getInst] getName]] } {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $group { arrival $pin }]]
    if { $earliest >= $low } {
      continue
    }
    puts [format "Early port registers on %s: %d from %.3f ns" $net [llength $group] $earliest]
    insert_stage $net $group $cell port_eco
    incr delayed
  }
  puts "Early port register groups delayed: $delayed"
  return $delayed
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Nets that a round changes lose their extracted parasitics, and the
# resizer times them without wires (EST-0027), so a round's own figures are
# optimistic (run 10: its setup repair started from -0.601 ns on a
# database that extraction put at -1.027 ns). Each round therefore starts
# from a fresh extraction of the one before, in a session of its own.
proc eco_round { round } {
  set block [ord::get_db_block]
  set setup_slack [sta::worst_slack -max -scene slow]
  set hold_slack [tcl::mathfunc::min [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
  puts [format "ECO round %d: worst setup slack %.3f ns, worst hold slack %.3f ns in func before repair" \
    $round $setup_slack $hold_slack]

  remove_fillers
  set before [cell_states]
  global_route -start_incremental

  # The first round trims the clock on the routed arrivals: slow clock
  # sinks get a stage, late port registers join a port stage, early ones
  # get one, and registers that capture a failing path get one stage in
  # front. Both rounds move the port register stages into their window,
  # adding a stage where trimming falls short, the second on the wires of
  # the first, and size port stages whose clock pins are over the slew
  # limit.
  # The ECO aims inside the window by a guard on each side: its arrivals
  # are timed before the changed nets are routed again, and run 23's routed
  # arrivals fell up to 9 ps below what its second round had left inside.
  lassign $::env(CTS_PORT_WINDOW) port_low port_high
  set port_low [expr { $port_low + $::env(ECO_PORT_GUARD) }]
  set port_high [expr { $port_high - $::env(ECO_PORT_GUARD) }]
  if { $round == 1 } {
    split_slow_clock_sinks $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_SLEW_CELL)
    rehang_late_port_registers [port_register_clock_pins] $port_low $port_high $::env(ECO_PORT_RADIUS)
    delay_early_port_registers [port_register_clock_pins] $port_low $::env(CTS_PORT_CELL) 0
  }
  puts "Port stages changed: [trim_port_stages [port_register_clock_pins] $port_low $port_high $::env(ECO_PORT_CELLS)]"
  if { [delay_early_port_registers [port_register_clock_pins] $port_low $::env(CTS_PORT_CELL) 1] > 0 } {
    puts "Port stages changed: [trim_port_stages [port_register_clock_pins] $port_low $port_high $::env(ECO_PORT_CELLS)]"
  }
  size_slow_port_stages [port_register_clock_pins] $::env(ECO_CLOCK_SLEW) $port_low $port_high $::env(ECO_PORT_CELLS)
  if { $round == 1 } {
    skew_failing_captures $::env(ECO_SKEW_MARGIN) $::env(ECO_SKEW_CEILING) $::env(ECO_SKEW_CELLS)
    buffer_macro_inputs $::env(SRAM_MASTER) $::env(ECO_SRAM_SLEW) $::env(ECO_SRAM_BUFFER)
  }

  # Setup by sizing alone after the first round, whose new buffers have
  # been routed and extracted by then
  if { $::env(ECO_REPAIR_SETUP) } {
    set buffering [expr { $round == 1 ? {} : {-skip_buffering} }]
    repair_setup_modes -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
      -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_last_gasp \
      -max_utilization $::env(MAX_UTILIZATION) -match_cell_footprint {*}$buffering
  }
  if { $::env(ECO_REPAIR_HOLD) } {
    repair_hold_modes -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
      -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -match_cell_footprint
  }
  size_electrical_drivers $::env(ECO_SIZING_ROUNDS)
  # A buffer added at an SRAM pin or in front of a gate that an SRAM
  # drives leaves that pin on a new net, which gets its own diode
  remove_pin_edge_blockages
  add_macro_diodes_at_free_sites
  global_connect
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

  foreach net $::eco_rerouted_nets {
    dict set touched [$net getName] $net
  }

  # The router rejects a wire that it misreads as diagonal (DRT-1010). Such
  # a net is stripped and the route tried again.
  puts "ECO round $round: [dict size $touched] nets to reroute"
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
    puts "ECO round $round: router rejected [llength $names] nets, attempt $attempt"
    foreach name $names {
      strip_wire [$block findNet $name]
    }
  }

  # Diode rounds on the rerouted wires, as in the routing stage
  for { set pass 1 } { $pass <= $::env(ECO_ANTENNA_ROUNDS) } { incr pass } {
    if { [check_antennas] == 0 } {
      break
    }
    repair_antennas $::env(ANTENNA_DIODE)
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Extraction drops the detailed router's patches, so the database is
# written before it (run 12: 16,173 Metal2 minimum-area misses and 6 Metal2
# notches at sign-off, from a database written after extraction)
eco_round $round

if { ![design_is_routed] } {
  flow_fail "nets are left unrouted after the ECO"
}
if { [catch { check_placement -verbose } message] } {
  flow_fail "placement after the ECO is not legal: $message"
}
save_stage $target

routed_timing "after ECO round $round" [extract_corners $target]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
