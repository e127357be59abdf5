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
