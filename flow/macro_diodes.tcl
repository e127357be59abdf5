# ==============================================================================
# macro_diodes.tcl: antenna diodes at the SRAMs' inputs and at the gates
# that the SRAMs drive
# ==============================================================================

# The router's antenna check reads an SRAM's pins by their LEF antenna
# values only; the metal and gates inside the macro and the layer at which
# a driver joins the net it does not see. A diode beside the pin joins the
# net through the lowest metals, so that every layer of the route above it
# is counted with a diode, whatever the router does higher up.
#
# Every SRAM input gets a diode within MACRO_DIODE_REACH of the pin, unless
# a tie cell drives it from within that reach (its wire is then no longer
# than the reach). Every standard-cell input on a net that an SRAM output
# drives gets a diode within the reach of that input. add_macro_diodes adds
# what is missing, at the pin, for the next detailed_placement to legalize;
# check_macro_diodes lists what is missing. Both may run on any database
# after the SRAMs are placed; a repair that moves a pin onto a new net is
# followed by another add_macro_diodes.

proc macro_diode_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc macro_diode_is_diode { inst } {
  return [expr { [[$inst getMaster] getName] eq $::env(ANTENNA_DIODE) }]
}

proc macro_diode_is_tie { inst } {
  set name [[$inst getMaster] getName]
  return [expr { $name eq [lindex $::env(TIEHI_CELL_AND_PORT) 0] || $name eq [lindex $::env(TIELO_CELL_AND_PORT) 0] }]
}

# True when the net has a diode, or with ties allowed a tie cell's output,
# whose pin lies within the reach (Manhattan, dbu) of the point
proc macro_diode_protected { net x y reach allow_tie } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [macro_diode_is_diode $inst] || ($allow_tie && [macro_diode_is_tie $inst] && [$iterm isOutputSignal]) } {
      lassign [macro_diode_centre $iterm] px py
      if { abs($px - $x) + abs($py - $y) <= $reach } {
        return 1
      }
    }
  }
  return 0
}

# Every pin that needs a diode: a list of {kind instance pin net x y}, with
# kind "input" for an SRAM input and "load" for a gate that an SRAM drives.
# Power pins are left out; clock pins are inputs like the rest.
proc macro_diode_sites { } {
  set block [ord::get_db_block]
  set sites {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] eq "INPUT" } {
        lassign [macro_diode_centre $iterm] x y
        lappend sites [list input $inst $iterm $net $x $y]
      } elseif { [$mterm getIoType] eq "OUTPUT" } {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if { $load_inst eq $inst || [[$load_inst getMaster] isBlock] || [macro_diode_is_diode $load_inst] \
                 || ![$load isInputSignal] } {
            continue
          }
          lassign [macro_diode_centre $load] x y
          lappend sites [list load $load_inst $load $net $x $y]
        }
      }
    }
  }
  return $sites
}

proc macro_diode_missing { } {
  set reach [ord::microns_to_dbu $::env(MACRO_DIODE_REACH)]
  set missing {}
  set count 0
  foreach site [macro_diode_sites] {
    lassign $site kind inst iterm net x y
    incr count
    if { ![macro_diode_protected $net $x $y $reach [expr { $kind eq "input" }]] } {
      lappend missing $site
    }
  }
  return [list $count $missing]
}

# A new diode's place: beside a gate, the gate's own place; beside an SRAM
# pin, the pin's x just outside the SRAM's nearer horizontal edge, past
# the keep-out. detailed_placement then moves it to the nearest free site.
proc macro_diode_place { kind inst x y } {
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set width [$master getWidth]
  set height [$master getHeight]
  if { $kind eq "load" } {
    set location [$inst getLocation]
    return [list [lindex $location 0] [lindex $location 1]]
  }
  set box [$inst getBBox]
  set clear [ord::microns_to_dbu [expr { $::env(MACRO_GAP) / 2.0 + 0.5 }]]
  set px [expr { $x - $width / 2 }]
  if { $y - [$box yMin] <= [$box yMax] - $y } {
    return [list $px [expr { [$box yMin] - $clear - $height }]]
  }
  return [list $px [expr { [$box yMax] + $clear }]]
}

# Adds a diode for each pin without one. Names go on from the highest
# MACRO_DIODE_n in the database. Returns the count added.
proc add_macro_diodes { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set next 0
  foreach inst [$block getInsts] {
    if { [regexp {^MACRO_DIODE_([0-9]+)$} [$inst getName] -> index] && $index >= $next } {
      set next [expr { $index + 1 }]
    }
  }
  lassign [macro_diode_missing] count missing
  set added 0
  foreach site $missing {
    lassign $site kind inst iterm net x y
    set diode [odb::dbInst_create $block $master MACRO_DIODE_$next]
    incr next
    lassign [macro_diode_place $kind $inst $x $y] dx dy
    $diode setLocation $dx $dy
    $diode setOrient R0
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  puts "Macro diodes: $count SRAM inputs and driven gates, [llength $missing] without a diode, $added added"
  return $added
}

# Lists each pin without a diode within the reach, with the distance to
# the nearest diode on its net, and returns the count. The report starts
# with a summary line that the own check reads.
proc check_macro_diodes { report } {
  set reach_um $::env(MACRO_DIODE_REACH)
  set reach [ord::microns_to_dbu $reach_um]
  lassign [macro_diode_missing] count missing
  set farthest 0
  foreach site [macro_diode_sites] {
    lassign $site kind inst iterm net x y
    set nearest ""
    foreach other [$net getITerms] {
      if { [macro_diode_is_diode [$other getInst]] || ($kind eq "input" && [macro_diode_is_tie [$other getInst]] \
                                                         && [$other isOutputSignal]) } {
        lassign [macro_diode_centre $other] px py
        set distance [expr { abs($px - $x) + abs($py - $y) }]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
        }
      }
    }
    if { $nearest ne "" && $nearest <= $reach && $nearest > $farthest } {
      set farthest $nearest
    }
  }
  set stream [open $report w]
  puts $stream [format "Macro diodes: %d SRAM inputs and driven gates, %d without a diode within %.1f um; farthest protected pin %.1f um" \
    $count [llength $missing] $reach_um [ord::dbu_to_microns $farthest]]
  foreach site $missing {
    lassign $site kind inst iterm net x y
    puts $stream [format "  %s %s/%s net %s at (%.2f, %.2f)" $kind [$inst getName] [[$iterm getMTerm] getName] \
      [$net getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $stream
  puts [format "Macro diodes: %d SRAM inputs and driven gates, %d without a diode within %.1f um; farthest protected pin %.1f um" \
    $count [llength $missing] $reach_um [ord::dbu_to_microns $farthest]]
  return [llength $missing]
}
