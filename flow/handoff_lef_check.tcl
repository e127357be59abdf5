# ==============================================================================
# handoff_lef_check.tcl: read back the LEF abstract
# ==============================================================================

# The abstract is read over the technology LEF alone, as a chip team reads
# it, and held to the plan: signal pins on their edges and layers, the ten
# TopMetal1 tap straps as the only supply pins, and obstructions on every
# layer that the block uses, TopMetal2 left to the chip. Exits 1 on a miss.
set handoff $::env(RESULTS_DIR)/handoff
read_lef $::env(TECH_LEF)
read_lef $handoff/echo_canceller.lef

set master [[ord::get_db] findMaster echo_canceller]
if { $master eq "NULL" } {
  puts "FAIL abstract: no macro echo_canceller in $handoff/echo_canceller.lef"
  exit 1
}
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "Abstract %.2f x %.2f um" $width $height]

set passed 0
set failed 0
proc result { name ok detail } {
  incr ::[expr { $ok ? "passed" : "failed" }]
  puts "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
}

# ------------------------------------------------------------------------------
# Ports of the hand-off netlist
# ------------------------------------------------------------------------------

set ports [dict create VDD INOUT VSS INOUT]
set netlist [open $handoff/6_final.v]
while { [gets $netlist line] >= 0 && ![regexp {^\s*wire\M} $line] } {
  if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction high low name] } {
    set direction [string toupper $direction]
    if { $high eq "" } {
      dict set ports $name $direction
    } else {
      for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $netlist

# ------------------------------------------------------------------------------
# Signal pins by edge and layer
# ------------------------------------------------------------------------------

set pin_plan {
  {ref_*     north Metal2}
  {rx_*      west  Metal3}
  {out_*     east  Metal3}
  {*         south Metal2}
}

set wrong {}
set names {}
set counts [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend names $name
  if { ![dict exists $ports $name] } {
    lappend wrong "$name is no port of the netlist"
  } elseif { [$mterm getIoType] ne [dict get $ports $name] } {
    lappend wrong "$name is [$mterm getIoType], the netlist says [dict get $ports $name]"
  }
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach entry $pin_plan {
    lassign $entry pattern edge layer
    if { [string match $pattern $name] } {
      break
    }
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if { [llength $boxes] != 1 } {
    lappend wrong "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set distances [list north [expr { $height - $y }] south $y west $x east [expr { $width - $x }]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set on [[$box getTechLayer] getName]
  dict incr counts "$side $on"
  if { $side ne $edge || $on ne $layer } {
    lappend wrong "$name on the $side edge on $on, planned $edge on $layer"
  }
}
set missing {}
foreach name [dict keys $ports] {
  if { $name ni $names } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  lappend wrong "no pin for [join [lrange $missing 0 9] {, }]"
}
set summary [join [lmap {key count} [lsort -stride 2 -index 0 $counts] { format "%s %d" $key $count }] ", "]
result signal_pins [expr { [llength $wrong] == 0 }] \
  [expr { [llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "[dict size $counts] groups: $summary" }]

# ------------------------------------------------------------------------------
# Supply pins under the chip's TopMetal2 straps
# ------------------------------------------------------------------------------

# Tap i is centred at (i + 0.5) W / 10 over the full height, VDD at even i
set wrong {}
set taps {}
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if { $mterm eq "NULL" } {
    lappend wrong "no $net pin"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set centre [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set tap [expr { round($centre * 10.0 / $width - 0.5) }]
      set offset [expr { $centre - ($tap + 0.5) * $width / 10.0 }]
      set label [format "%s at x = %.2f um" $net $centre]
      if { $layer ne "TopMetal1" } {
        lappend wrong "$label on $layer"
      } elseif { abs($offset) > 0.05 || $tap < 0 || $tap > 9 } {
        lappend wrong "$label is no tap position"
      } elseif { ($tap % 2 == 0) != ($net eq "VDD") } {
        lappend wrong "$label sits at tap $tap of the other net"
      } elseif { [$box yMin] > 0 || [ord::dbu_to_microns [$box yMax]] < $height } {
        lappend wrong "$label does not run the full height"
      } else {
        lappend taps $tap
      }
    }
  }
}
set taps [lsort -integer $taps]
if { $taps ne {0 1 2 3 4 5 6 7 8 9} } {
  lappend wrong "taps [join $taps {, }] of 0 to 9"
}
result supply_pins [expr { [llength $wrong] == 0 }] \
  [expr { [llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "10 TopMetal1 pins, VDD at taps 0 2 4 6 8, VSS at 1 3 5 7 9" }]

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
set planned {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
result obstructions [expr { $layers eq [lsort $planned] }] \
  "on [expr { [llength $layers] ? [join $layers {, }] : {no layer} }] (planned [join $planned {, }])"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "LEF check: $passed of [expr { $passed + $failed }] checks pass"
if { $failed > 0 } {
  exit 1
}
