# ==============================================================================
# clock_tree.tcl: clk sinks, arrivals and tree edits after the builder
# ==============================================================================

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

proc sram_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
      continue
    }
    foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      lappend pins [$inst findITerm $name]
    }
  }
  return $pins
}

proc port_location { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Rising-edge clk flops, SRAMs aside
proc register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] != $::env(SRAM_MASTER) } {
      lappend pins $pin
    }
  }
  return $pins
}

# The pin registers of the rx_, ref_ and out_ ports, as clock pin names
proc port_register_clock_pins { } {
  set cells [dict create]
  foreach cell [concat \
      [get_fanout -from [get_ports {rx_* ref_*}] -endpoints_only -flat -only_cells] \
      [get_fanin -to [get_ports {out_* ref_ready}] -startpoints_only -flat -only_cells]] {
    dict set cells [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [register_clock_pins] {
    if { [dict exists $cells [get_full_name [get_cells -of_objects $pin]]] } {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Clock regions
# ------------------------------------------------------------------------------

# The banks stand in two columns, and their obstructions cover Metal1 to
# Metal4, so a clock net can cross a column only around its end: in run 20
# three tree nets of lane 2 crossed the east column on 1,417 to 1,648 um of
# routed wire for a 330 um span, and their flops arrived 0.75 ns later than
# placement's estimate. The columns split the core into regions that no bank
# crosses: each lane's band between its two banks, the residual band below
# the lowest banks, and the spine between the columns. Each region gets its
# own trees, fed from an anchor in the spine or the residual band, so that
# no clock wire has to cross a column. Boxes and anchors are in um.
proc clock_regions { } {
  if { [info exists ::clock_region_boxes] } {
    return $::clock_region_boxes
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_middle [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set inset $::env(CTS_REGION_INSET)
  set west_edge ""
  set east_edge ""
  set residual_top ""
  set banks [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if { $x1 < $die_middle } {
      set west_edge [expr { $west_edge eq "" ? $x1 : max($west_edge, $x1) }]
    } else {
      set east_edge [expr { $east_edge eq "" ? $x0 : min($east_edge, $x0) }]
    }
    if { [regexp {^gen_lane\[(\d+)\]\.u_lane\.u_(tap|history)_bank} $name -> lane kind] } {
      dict set banks $lane $kind [list $x0 $y0 $x1 $y1]
    } elseif { [string match u_residual.* $name] } {
      set residual_top [expr { $residual_top eq "" ? $y0 : min($residual_top, $y0) }]
    }
  }
  if { $west_edge eq "" || $east_edge eq "" || $residual_top eq "" || [dict size $banks] == 0 } {
    utl::error FLW 21 "the banks do not give the clock regions"
  }
  set regions {}
  foreach lane [lsort -integer [dict keys $banks]] {
    if { [dict size [dict get $banks $lane]] != 2 } {
      utl::error FLW 22 "lane $lane lacks a tap or a history bank"
    }
    lassign [dict get $banks $lane tap] tx0 ty0 tx1 ty1
    lassign [dict get $banks $lane history] hx0 hy0 hx1 hy1
    set low [expr { min($ty1, $hy1) }]
    set high [expr { max($ty0, $hy0) }]
    set x0 [expr { min($tx0, $hx0) }]
    set x1 [expr { max($tx1, $hx1) }]
    # The anchor stands in the spine, beside the band's open side
    set anchor_x [expr { $x1 < $die_middle ? $west_edge + $inset : $east_edge - $inset }]
    set anchor_y [expr { ($low + $high) / 2.0 }]
    lappend regions [list lane$lane $x0 $low $x1 $high $anchor_x $anchor_y]
  }
  lappend regions [list residual 0.0 0.0 $die_right $residual_top $die_middle [expr { $residual_top / 2.0 }]]
  lappend regions [list spine $west_edge $residual_top $east_edge $die_top $die_middle \
                     [expr { ($residual_top + $die_top) / 2.0 }]]
  set ::clock_region_boxes $regions
  return $regions
}

# The region of a point in um. A bank's clock pins lie just inside its edge
# that faces its band, so a band reaches 2 um into its banks. A point in
# none (beside a bank) counts to the spine.
proc clock_region { x y } {
  foreach region [clock_regions] {
    lassign $region name x0 y0 x1 y1
    set margin [expr { $name eq "spine" ? 0.0 : 2.0 }]
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 - $margin && $y <= $y1 + $margin } {
      return $name
    }
  }
  return spine
}

proc clock_region_anchor { name } {
  foreach region [clock_regions] {
    if { [lindex $region 0] eq $name } {
      return [lrange $region 5 6]
    }
  }
  utl::error FLW 23 "no clock region $name"
}

proc iterm_region { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [clock_region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A clock net's loads move onto one new net for each region, driven by a
# root buffer at the region's anchor (lane bands) or at its loads' centroid
# inside the region (spine and residual band). With a feed, the root drives
# the region's flops only, and a feed buffer at the same place drives the
# root and the region's other loads (clock gates, inverters), which then
# stay ahead of the root's pad stages. Returns the roots' nets.
proc clock_buffer { cell name net_name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $input
  return $net
}

proc split_net_by_region { net cell tag { feed 0 } } {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    dict lappend groups [iterm_region $iterm] $iterm
  }
  set names {}
  dict for { region iterms } $groups {
    if { [string match lane* $region] } {
      lassign [clock_region_anchor $region] x y
    } else {
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr { $x + [ord::dbu_to_microns $ix] }]
        set y [expr { $y + [ord::dbu_to_microns $iy] }]
      }
      set x [expr { $x / [llength $iterms] }]
      set y [expr { $y / [llength $iterms] }]
    }
    set flops {}
    set others {}
    foreach iterm $iterms {
      set master [[[$iterm getInst] getMaster] getName]
      if { $feed && ([[$iterm getMTerm] getName] ne "CLK" || [regexp {gcp} $master]) } {
        lappend others $iterm
      } else {
        lappend flops $iterm
      }
    }
    set input $net
    if { $feed } {
      set input [clock_buffer $cell clkbuf_feed_${tag}_$region clknet_feed_${tag}_$region $x $y $net]
    }
    set child [clock_buffer $cell clkbuf_region_${tag}_$region clknet_region_${tag}_$region \
                 $x [expr { $y + ($feed ? 4.0 : 0.0) }] $input]
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $child
    }
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $input
    }
    lappend names [$child getName]
  }
  return $names
}

# Flop clock pins that a net reaches through buffers, inverters and delay
# cells, but not through a clock gate
proc net_flop_pins { net } {
  set pins {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![regexp {gcp} $master]
                 && $master ne $::env(SRAM_MASTER) } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Each region root whose flops' mean arrival is under the target gets one
# stage in front of it. Roots are taken in the given order, so that roots
# ahead of the clock gates settle before the roots behind them.
proc pad_region_roots { roots target stage_cell tag } {
  set padded 0
  foreach root $roots {
    set net [[ord::get_db_block] findNet clknet_region_$root]
    set pins [net_flop_pins $net]
    if { [llength $pins] == 0 } {
      continue
    }
    set mean [lindex [figures [lmap pin $pins { arrival $pin }]] 2]
    if { $mean >= $target } {
      continue
    }
    set load [get_pins clkbuf_region_$root/A]
    incr ::stage_count
    insert_buffer -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
      -buffer_cell $stage_cell -location [centroid [list $load]] \
      -buffer_name clkbuf_${tag}_$::stage_count -net_name clknet_${tag}_$::stage_count
    incr padded
  }
  return $padded
}

# ------------------------------------------------------------------------------
# Arrivals at the slow corner with the late derate
# ------------------------------------------------------------------------------

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] } {
    utl::error FLW 20 "[get_full_name $pin] has no clock arrival"
  }
  return $value
}

proc figures { values } {
  if { [llength $values] == 0 } {
    return [list 0 0.0 0.0 0.0]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}

proc register_mean { } {
  return [lindex [figures [lmap pin [register_clock_pins] { arrival $pin }]] 2]
}

proc arrival_summary { port_pins } {
  set ports [dict create]
  foreach name $port_pins {
    dict set ports $name 1
  }
  set others {}
  set port_values {}
  foreach pin [register_clock_pins] {
    if { [dict exists $ports [get_full_name $pin]] } {
      lappend port_values [arrival $pin]
    } else {
      lappend others [arrival $pin]
    }
  }
  set sram_values [lmap iterm [sram_clock_pins] {
    arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }]
  set lines [list [format "%-16s %6s %8s %8s %8s" sinks count min mean max]]
  lappend lines [format "%-16s %6d %8.3f %8.3f %8.3f" "flops" {*}[figures $others]]
  lappend lines [format "%-16s %6d %8.3f %8.3f %8.3f" "port registers" {*}[figures $port_values]]
  lappend lines [format "%-16s %6d %8.3f %8.3f %8.3f" "all flops" {*}[figures [concat $others $port_values]]]
  lappend lines [format "%-16s %6d %8.3f %8.3f %8.3f" "SRAM clock pins" {*}[figures $sram_values]]
  return $lines
}

proc sram_lead { sram_pins } {
  set mean [register_mean]
  set leads [lmap iterm $sram_pins {
    expr { $mean - [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] }
  }]
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# ------------------------------------------------------------------------------
# Tree edits
# ------------------------------------------------------------------------------

# Clock pins grouped by the net that drives them: {net {pin ...}}
proc group_by_net { pins } {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

proc centroid { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr { round($x / $count) }]] [ord::dbu_to_microns [expr { round($y / $count) }]]]
}

# One stage in front of a group of clock pins on one leaf net
set ::stage_count 0
proc insert_stage { net pins cell tag } {
  incr ::stage_count
  insert_buffer -net $net -load_pins $pins -buffer_cell $cell -location [centroid $pins] \
    -buffer_name clkbuf_${tag}_$::stage_count -net_name clknet_${tag}_$::stage_count
}

# Flop groups whose latest arrival is under the floor get one stage
proc lift_leaves { port_pins floor cell tag } {
  set ports [dict create]
  foreach name $port_pins {
    dict set ports $name 1
  }
  set pins {}
  foreach pin [register_clock_pins] {
    if { ![dict exists $ports [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  set lifted 0
  dict for { net group } [group_by_net $pins] {
    set latest [tcl::mathfunc::max {*}[lmap pin $group { arrival $pin }]]
    if { $latest < $floor } {
      insert_stage $net $group $cell $tag
      incr lifted
    }
  }
  return $lifted
}

# Port register groups under the window get one stage, sized by the gap
proc delay_port_registers { port_pins low high tag } {
  set target [expr { ($low + $high) / 2.0 }]
  set delayed 0
  dict for { net group } [group_by_net [lmap name $port_pins { get_pins $name }]] {
    set earliest [tcl::mathfunc::min {*}[lmap pin $group { arrival $pin }]]
    if { $earliest >= $low } {
      continue
    }
    set gap [expr { $target - $earliest }]
    set cell [expr { $gap > $::env(CTS_PORT_SLOW_GAP) ? $::env(CTS_PORT_SLOW_CELL) : $::env(CTS_PORT_CELL) }]
    insert_stage $net $group $cell $tag
    incr delayed
  }
  return $delayed
}

# Nets of the clock network: from the clock ports through buffers,
# inverters, delay cells and clock gates
proc clock_network_nets { ports } {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# A clock net with more loads than the kit's fanout limit gets as many new
# buffers as the limit needs, every load behind one, so that all its sinks
# keep the same number of stages. Loads are grouped in order along x.
proc split_clock_fanout { limit cell } {
  set split 0
  foreach net [clock_network_nets {clk tck}] {
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set x [lindex [[$iterm getInst] getLocation] 0]
        lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x]
      }
    }
    set count [llength $loads]
    if { $count <= $limit } {
      continue
    }
    set groups [expr { ($count + $limit - 1) / $limit }]
    set loads [lsort -integer -index 2 $loads]
    set net_name [$net getName]
    for { set group 0 } { $group < $groups } { incr group } {
      set first [expr { $group * $count / $groups }]
      set last [expr { ($group + 1) * $count / $groups - 1 }]
      set pins [lmap load [lrange $loads $first $last] {
        get_pins [[lindex $load 0] getName]/[lindex $load 1]
      }]
      insert_stage $net_name $pins $cell fanout
    }
    incr split
  }
  return $split
}

# ------------------------------------------------------------------------------
# Trims on routed parasitics
# ------------------------------------------------------------------------------

# Each port register group's stage takes, from the given cells, the one that
# puts its routed arrivals inside the window, nearest the window's centre.
proc trim_port_stages { port_pins low high cells } {
  set target [expr { ($low + $high) / 2.0 }]
  set changed 0
  dict for { net group } [group_by_net [lmap name $port_pins { get_pins $name }]] {
    set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
    if { $driver == "NULL" || ![string match clkbuf_port_* [[$driver getInst] getName]] } {
      continue
    }
    set name [[$driver getInst] getName]
    set values [lmap pin $group { arrival $pin }]
    if { [tcl::mathfunc::min {*}$values] >= $low && [tcl::mathfunc::max {*}$values] <= $high } {
      continue
    }
    set original [[[$driver getInst] getMaster] getName]
    set best $original
    set best_score ""
    foreach cell $cells {
      replace_cell $name $cell
      set values [lmap pin $group { arrival $pin }]
      set lowest [tcl::mathfunc::min {*}$values]
      set highest [tcl::mathfunc::max {*}$values]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      set score [expr { 10.0 * (max(0.0, $low - $lowest) + max(0.0, $highest - $high)) + abs($mean - $target) }]
      if { $best_score eq "" || $score < $best_score } {
        set best $cell
        set best_score $score
      }
    }
    replace_cell $name $best
    if { $best ne $original } {
      puts [format "Port stage %s: %s to %s" $name $original $best]
      incr changed
    }
  }
  return $changed
}

# Registers that capture a failing setup path get one stage in front of
# their clock pins, where the paths they launch and the hold checks at their
# inputs have room for it, and the arrival stays under the ceiling. The
# stage is the cell from the list whose delay, measured on the first
# register, covers the worst miss of its group, and no larger than keeps
# the group under the ceiling. Port registers keep their own window and get
# no stage here: run 17 put one on u_east_tx.out_i[11], which then arrived
# at 2.900 ns against the window's 2.85 ns.
proc skew_failing_captures { margin ceiling cells } {
  set registers [dict create]
  foreach pin [register_clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach name [port_register_clock_pins] {
    dict unset registers [get_full_name [get_cells -of_objects [get_pins $name]]]
  }
  set wanted [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { ![dict exists $registers $name] } {
      continue
    }
    set need [expr { $margin - [get_property $path slack] }]
    if { ![dict exists $wanted $name] || [lindex [dict get $wanted $name] 1] < $need } {
      dict set wanted $name [list $cell $need]
    }
  }
  set launch [dict create]
  dict for { name entry } $wanted {
    set worst 1e9
    foreach pin [get_pins -of_objects [lindex $entry 0] -filter "direction == output"] {
      set worst [expr { min($worst, [get_property $pin slack_max]) }]
    }
    dict set launch $name $worst
  }
  set groups [dict create]
  set skipped 0
  dict for { name entry } $wanted {
    lassign $entry cell need
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] eq "CLK" } {
        set clock_pin $pin
        continue
      }
      set slack [get_property $pin slack_min]
      if { [string is double -strict $slack] } {
        set hold [expr { min($hold, $slack) }]
      }
    }
    if { [dict get $launch $name] < $need + $margin || $hold < $need + $margin
         || [arrival $clock_pin] + $need > $ceiling } {
      incr skipped
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $need]
  }
  set inserted 0
  dict for { net members } $groups {
    set pins [lmap member $members { lindex $member 0 }]
    set need [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
    set before [arrival [lindex $pins 0]]
    insert_stage $net $pins [lindex $cells 0] skew
    set stage [get_full_name [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
    set previous [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      if { [arrival [lindex $pins 0]] - $before >= $need } {
        break
      }
      replace_cell $stage $cell
      if { [tcl::mathfunc::max {*}[lmap pin $pins { arrival $pin }]] > $ceiling } {
        replace_cell $stage $previous
        break
      }
      set previous $cell
    }
    incr inserted
  }
  puts "Capture skew: [dict size $wanted] failing registers, $skipped without room, $inserted stages"
  return $inserted
}

# ------------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------------

# Clock nets with the clock gate that they lie behind, or the port's name
# for nets ahead of every gate: {name {net gate}}
proc clock_net_domains { ports } {
  set block [ord::get_db_block]
  set domains [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [list [[$block findBTerm $port] getNet] $port]
  }
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net domain
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $domains [$net getName]] } {
      continue
    }
    dict set domains [$net getName] [list $net $domain]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master] } {
        continue
      }
      set next [expr { [regexp {gcp} $master] ? [$inst getName] : $domain }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return $domains
}

# A leaf buffer whose flops arrive above the ceiling moves its input to a
# nearby clock net that is early enough, so that its flops land just under
# the ceiling. The net must lie behind the same clock gate, stay within the
# fanout limit, and no flop of the group may fall under the floor. Run 11
# took nets behind any gate, and sign-off's equivalence check found 36
# registers of a gated lane moved onto the free clock.
proc rehang_late_leaves { port_pins ceiling floor radius limit } {
  set block [ord::get_db_block]
  set ports [dict create]
  foreach name $port_pins {
    dict set ports $name 1
  }
  set pins {}
  foreach pin [register_clock_pins] {
    if { ![dict exists $ports [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  set domains [clock_net_domains {clk}]
  set sources {}
  dict for { name entry } $domains {
    lassign $entry net domain
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
         || [string match clkbuf_port_* [[$driver getInst] getName]] } {
      continue
    }
    lappend sources [list $net $driver [arrival [get_pins [[$driver getInst] getName]/X]] $domain]
  }
  set moved 0
  dict for { net group } [group_by_net $pins] {
    set values [lmap pin $group { arrival $pin }]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    if { $latest <= $ceiling } {
      continue
    }
    set flop [sta::sta_to_db_inst [get_cells -of_objects [lindex $group 0]]]
    set leaf [[[$flop findITerm [get_property [lindex $group 0] lib_pin_name]] getNet] getFirstOutput]
    if { $leaf == "NULL" } {
      continue
    }
    set leaf_inst [$leaf getInst]
    set input [$leaf_inst findITerm A]
    if { $input == "NULL" } {
      continue
    }
    if { ![dict exists $domains [[$input getNet] getName]] } {
      continue
    }
    set leaf_domain [lindex [dict get $domains [[$input getNet] getName]] 1]
    set input_arrival [arrival [get_pins [$leaf_inst getName]/A]]
    set cut_high [expr { $latest - $ceiling + 0.02 }]
    set cut_low [expr { $latest - $ceiling + 0.15 }]
    set cut_low [expr { min($cut_low, $earliest - $floor) }]
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set leaf_region [clock_region [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]]
    set best ""
    set best_distance ""
    foreach source $sources {
      lassign $source source_net source_driver source_arrival source_domain
      if { $source_net == [$input getNet] || $source_domain ne $leaf_domain } {
        continue
      }
      set cut [expr { $input_arrival - $source_arrival }]
      if { $cut < $cut_high || $cut > $cut_low } {
        continue
      }
      if { [llength [$source_net getITerms]] > $limit } {
        continue
      }
      lassign [[$source_driver getInst] getLocation] x y
      set distance [ord::dbu_to_microns [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]]
      if { $distance > $radius
           || [clock_region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] ne $leaf_region } {
        continue
      }
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $source_net
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      lappend ::rehang_moves [list $input [$input getNet]]
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  return $moved
}

# The moves of the last rehang round go back
proc revert_rehang { } {
  foreach move [lreverse $::rehang_moves] {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  set count [llength $::rehang_moves]
  set ::rehang_moves {}
  return $count
}

proc latest_flop_arrival { } {
  return [tcl::mathfunc::max {*}[lmap pin [register_clock_pins] { arrival $pin }]]
}
