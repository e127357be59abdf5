# ==============================================================================
# check_floorplan.tcl: placed floorplan and scan chains against the plan
# ==============================================================================

# FLOORPLAN_DB names a placed .odb, or a .def read over the kit's LEFs.
# FLOW_CONFIG names the flow's settings. The script exits 1 on any miss.

set passed 0
set failed 0

proc result { name ok detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set sram_master           RM_IHPSG13_2P_256x32_c2_bm_bist
set utilization_target    54.0
set frozen_core_um        {2464.8 1644.3}
set aspect_target         1.5
set aspect_tolerance      0.01
set edge_tolerance_um     1.0
set clock_pin_window      0.10
set top_signal_layer      Metal5
set bottom_signal_layer   Metal2
set clk_chains            8
set keepout_um            2.0
set pin_blockage_reach_um 10.0

# The outline holds the scan netlist's cells and the macros at 54%, so cells
# that placement and repair add (named placeN, fanoutN and so on) and the
# spare cells are counted apart. Two points cover the drift between syntheses and still catch an
# outline left unchanged after a change of LANES (about 8 points).
set utilization_tolerance 2.0

# Bank name, orientation, column and order from the top of its column
set bank_plan {
  {gen_lane[0].u_lane.u_tap_bank.u_sram     R0 west 0}
  {gen_lane[0].u_lane.u_history_bank.u_sram MX west 1}
  {gen_lane[1].u_lane.u_tap_bank.u_sram     R0 west 2}
  {gen_lane[1].u_lane.u_history_bank.u_sram MX west 3}
  {u_residual.u_coef_bank.u_sram            R0 west 4}
  {gen_lane[2].u_lane.u_tap_bank.u_sram     R0 east 0}
  {gen_lane[2].u_lane.u_history_bank.u_sram MX east 1}
  {gen_lane[3].u_lane.u_tap_bank.u_sram     R0 east 2}
  {gen_lane[3].u_lane.u_history_bank.u_sram MX east 3}
  {u_residual.u_basis_bank.u_sram           R0 east 4}
}

# Port name patterns and their edge
set pin_plan {
  {ref_*       north}
  {rx_*        west}
  {out_*       east}
  {clk         south}
  {rst_n       south}
  {tck         south}
  {trst_n      south}
  {tms         south}
  {tdi         south}
  {tdo         south}
  {tdo_en      south}
  {scan_en     south}
  {test_mode   south}
  {scan_in*    south}
  {scan_out*   south}
}

# ------------------------------------------------------------------------------
# Design and settings
# ------------------------------------------------------------------------------

if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set design_path $::env(FLOORPLAN_DB)
set config_path $::env(FLOW_CONFIG)

if { [file extension $design_path] eq ".def" } {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
  read_def $design_path
} else {
  # Liberty gives the timing graph that finds the port registers
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
  read_db $design_path
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Plain assignments of the flow's makefile, where the last one wins
set settings [dict create]
set file [open $config_path]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $file

proc setting { name } {
  if { [dict exists $::settings $name] } {
    return [dict get $::settings $name]
  }
  return ""
}

puts "Design   $design_path"
puts "Settings $config_path"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr { $die_height > 0 ? $die_width / $die_height : 0 }]
result aspect [expr { abs($aspect - $aspect_target) <= $aspect_tolerance }] \
  [format "die %.1f x %.1f um, %.3f wide (%.2f +/- %.2f)" $die_width $die_height $aspect $aspect_target $aspect_tolerance]

set cell_area  0.0
set added_area 0.0
set macro_area 0.0
set added_names {^((place|fanout|split|rebuffer|wire|max_cap|max_length|hold|gain|clkbuf|clkload|input|output)[0-9]+|spare_.*)$}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isFiller] } {
    continue
  } elseif { [regexp $added_names [$inst getName]] } {
    set added_area [expr { $added_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { $core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0 }]
result utilization [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
  [format "%.1f%% (scan netlist %.0f um2, macros %.0f um2, core %.0f um2; %.0f +/- %.0f); with %.0f um2 added by placement %.1f%%" \
    $utilization $cell_area $macro_area $core_area $utilization_target $utilization_tolerance \
    $added_area [expr { $core_area > 0 ? 100.0 * ($cell_area + $added_area + $macro_area) / $core_area : 0 }]]

# The outline was fixed at RTL freeze: the settings and the database must
# both give the frozen core
lassign $frozen_core_um frozen_width frozen_height
set width_setting  [setting CORE_WIDTH]
set height_setting [setting CORE_HEIGHT]
set settings_ok [expr { [string is double -strict $width_setting] && [string is double -strict $height_setting]
  && abs($width_setting - $frozen_width) < 0.005 && abs($height_setting - $frozen_height) < 0.005
  && abs([microns [$core dx]] - $frozen_width) < 0.005 && abs([microns [$core dy]] - $frozen_height) < 0.005 }]
result outline_settings $settings_ok [format "CORE_WIDTH '%s', CORE_HEIGHT '%s', core %.2f x %.2f um (frozen %.1f x %.1f)" \
  $width_setting $height_setting [microns [$core dx]] [microns [$core dy]] $frozen_width $frozen_height]

# ------------------------------------------------------------------------------
# Macros: count, orientation, columns, keep-outs
# ------------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    dict set banks [string map {\\ {}} [$inst getName]] $inst
  }
}
result bank_count [expr { [dict size $banks] == [llength $bank_plan] }] \
  "[dict size $banks] instances of $sram_master, [llength $bank_plan] planned"

set misplaced {}
set column_tops [dict create]
foreach entry $bank_plan {
  lassign $entry name orient column order
  if { ![dict exists $banks $name] } {
    lappend misplaced "$name missing"
    continue
  }
  set inst [dict get $banks $name]
  set box [$inst getBBox]
  if { [$inst getOrient] ne $orient } {
    lappend misplaced "$name is [$inst getOrient], planned $orient"
  }
  if { $column eq "west" } {
    set gap [microns [expr { [$box xMin] - [$core xMin] }]]
  } else {
    set gap [microns [expr { [$core xMax] - [$box xMax] }]]
  }
  if { abs($gap) > $edge_tolerance_um } {
    lappend misplaced [format "%s is %.1f um from the %s core edge" $name $gap $column]
  }
  dict set column_tops $column $order [list $name [$box yMax]]
}
foreach column [dict keys $column_tops] {
  set tops [dict get $column_tops $column]
  set orders [lsort -integer [dict keys $tops]]
  for { set i 1 } { $i < [llength $orders] } { incr i } {
    lassign [dict get $tops [lindex $orders [expr { $i - 1 }]]] upper_name upper_top
    lassign [dict get $tops [lindex $orders $i]] lower_name lower_top
    if { $lower_top >= $upper_top } {
      lappend misplaced "$lower_name is not below $upper_name"
    }
  }
}
result bank_placement [expr { [llength $misplaced] == 0 }] \
  [expr { [llength $misplaced] ? [join $misplaced "; "] : "orientations, columns and order as planned" }]

# Each bank needs a ring without placement rows (or an instance halo), and a
# blockage in front of its pin edge
set rows      [$block getRows]
set blockages [$block getBlockages]
set ring      [ord::microns_to_dbu $keepout_um]
set reach     [ord::microns_to_dbu $pin_blockage_reach_um]
set bare {}
dict for {name inst} $banks {
  set box [$inst getBBox]
  if { [$inst getHalo] eq "NULL" } {
    foreach row $rows {
      set area [$row getBBox]
      if { [$area xMax] > [$box xMin] - $ring && [$area xMin] < [$box xMax] + $ring &&
           [$area yMax] > [$box yMin] - $ring && [$area yMin] < [$box yMax] + $ring } {
        lappend bare "$name has rows within $keepout_um um"
        break
      }
    }
  }
  if { [$inst getOrient] eq "MX" } {
    set front_low  [$box yMax]
    set front_high [expr { [$box yMax] + $reach }]
  } else {
    set front_low  [expr { [$box yMin] - $reach }]
    set front_high [$box yMin]
  }
  set fronted 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if { [$area xMax] > [$box xMin] && [$area xMin] < [$box xMax] &&
         [$area yMax] > $front_low && [$area yMin] < $front_high } {
      set fronted 1
      break
    }
  }
  if { !$fronted } {
    lappend bare "$name has no blockage within $pin_blockage_reach_um um of its pin edge"
  }
}
result keepouts [expr { [dict size $banks] > 0 && [llength $bare] == 0 }] \
  [expr { [llength $bare] ? [join [lrange $bare 0 4] "; "] : "[dict size $banks] banks ringed by $keepout_um um without rows and fronted by a pin-edge blockage" }]

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set wrong {}
set placed 0
set clk_offset ""
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach entry $pin_plan {
    if { [string match [lindex $entry 0] $name] } {
      set wanted [lindex $entry 1]
      break
    }
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0 } {
    lappend wrong "$name has no pin"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
  set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
  set distances [list \
    north [expr { [$die yMax] - $y }] south [expr { $y - [$die yMin] }] \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if { $wanted eq "" } {
    lappend wrong "$name is not in the plan"
  } elseif { $side ne $wanted } {
    lappend wrong "$name on the $side edge, planned $wanted"
  }
  if { [$shape getTechLayer] ne "NULL" } {
    set level [[$shape getTechLayer] getRoutingLevel]
    if { $level > [[$tech findLayer $top_signal_layer] getRoutingLevel] } {
      lappend wrong "$name on [[$shape getTechLayer] getName], above $top_signal_layer"
    }
  }
  if { $name eq "clk" } {
    set clk_offset [expr { abs($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx] }]
  }
  incr placed
}
result pin_sides [expr { $placed > 0 && [llength $wrong] == 0 }] \
  [expr { [llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "$placed ports on their planned edges" }]
result clock_pin [expr { $clk_offset ne "" && $clk_offset <= $clock_pin_window }] \
  [expr { $clk_offset eq "" ? "clk has no pin" : [format "clk %.1f%% of the width from the centre (at most %.0f%%)" [expr { 100 * $clk_offset }] [expr { 100 * $clock_pin_window }]] }]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_setting    [setting MAX_ROUTING_LAYER]
set bottom_setting [setting MIN_ROUTING_LAYER]
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { $layer ne "NULL" && [$layer getName] eq "TopMetal2" } {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
set layers_ok [expr { $top_setting eq $top_signal_layer &&
                      $bottom_setting in [list Metal1 $bottom_signal_layer] &&
                      [llength $high_wires] == 0 }]
result routing_layers $layers_ok \
  "MIN_ROUTING_LAYER '$bottom_setting', MAX_ROUTING_LAYER '$top_setting' (Metal1 or $bottom_signal_layer to $top_signal_layer); TopMetal2 wires on [expr { [llength $high_wires] ? [join [lsort -unique $high_wires] {, }] : {no net} }]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc master_has { master pin } {
  return [expr { [$master findMTerm $pin] ne "NULL" }]
}

proc is_flop { master } {
  return [expr { [master_has $master CLK] && [master_has $master Q] && ![master_has $master GCLK] }]
}

proc is_buffer { master } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The scan inputs and scan output ports that a net reaches through buffers,
# inverters and lockup latches
proc scan_sinks { net } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend found [list flop $inst]
      } elseif { [is_buffer $master] || ($pin eq "D" && [master_has $master GATE_N]) } {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

# The clock port behind a register, through buffers and clock gates
proc clock_root { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      return ""
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [$driver getMaster]
    if { [master_has $master GCLK] } {
      set iterm [$driver findITerm CLK]
    } elseif { [is_buffer $master] } {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set registers [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [is_flop $master] && ![string match spare_* [$inst getName]] } {
    dict set registers [$inst getName] [clock_root $inst]
    if { ![master_has $master SCD] } {
      lappend unscanned [$inst getName]
    }
  }
}

set lengths {}
set broken {}
set clk_intact 1
set on_chain [dict create]
set chain_count [expr { $clk_chains + 1 }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set clock [expr { $chain < $clk_chains ? "clk" : "tck" }]
  set start [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set problem ""
  if { $start eq "NULL" || [$start getNet] eq "NULL" } {
    set problem "scan_in\[$chain\] is not connected"
  } else {
    set net [$start getNet]
    while { 1 } {
      set sinks [scan_sinks $net]
      if { [llength $sinks] != 1 } {
        set problem "chain $chain forks or stops after $length flops ([llength $sinks] scan sinks)"
        break
      }
      lassign [lindex $sinks 0] kind object
      if { $kind eq "port" } {
        if { $object ne "scan_out\[$chain\]" } {
          set problem "chain $chain ends at $object"
        }
        break
      }
      set name [$object getName]
      if { [dict exists $on_chain $name] } {
        set problem "chain $chain meets $name a second time"
        break
      }
      dict set on_chain $name $chain
      if { [dict get $registers $name] ne $clock } {
        set problem "chain $chain holds $name, clocked by '[dict get $registers $name]'"
        break
      }
      incr length
      set net [[$object findITerm Q] getNet]
    }
  }
  lappend lengths $length
  if { $problem ne "" } {
    lappend broken $problem
    if { $chain < $clk_chains } {
      set clk_intact 0
    }
  }
}

set clk_lengths [lrange $lengths 0 [expr { $clk_chains - 1 }]]
set spread [expr { [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] }]
result scan_chains [expr { [llength $broken] == 0 }] \
  [expr { [llength $broken] ? [join $broken "; "] : "$chain_count chains from scan_in to scan_out, lengths [join $lengths { }]" }]
result scan_balance [expr { $clk_intact && $spread <= 1 }] \
  "chains 0 to [expr { $clk_chains - 1 }] differ by $spread flops (at most 1)[expr { $clk_intact ? {} : {, with a broken chain among them} }]"

set missing [expr { [dict size $registers] - [dict size $on_chain] }]
result scan_coverage [expr { [llength $unscanned] == 0 && $missing == 0 && [dict size $registers] > 0 }] \
  "[dict size $on_chain] of [dict size $registers] registers on a chain, [llength $unscanned] without a scan input"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Regions as the clock tree has them: each lane's band between its tap and
# history banks, the residual band under the lowest banks, and the spine
# between the columns. The port sides and the TAP each need a group within
# the reach of their registers' centre.
set spare_functions {inv nand2 nor2 aoi21 oai21 mux2 xor2 xnor2 buf tiehi tielo flop}
set reach [setting SPARE_REACH]

set regions {}
set west_edge ""
set east_edge ""
set residual_top ""
dict for { name inst } $banks {
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  if { [regexp {^gen_lane\[(\d+)\]\.u_lane\.u_(tap|history)_bank} $name -> lane kind] } {
    dict set lane_banks $lane $kind [list $x0 $y0 $x1 $y1]
  } else {
    set residual_top [expr { $residual_top eq "" ? $y0 : min($residual_top, $y0) }]
  }
  if { $x0 < [microns [$core xMin]] + $edge_tolerance_um + 1.0 } {
    set west_edge [expr { $west_edge eq "" ? $x1 : max($west_edge, $x1) }]
  } else {
    set east_edge [expr { $east_edge eq "" ? $x0 : min($east_edge, $x0) }]
  }
}
if { [info exists lane_banks] && $residual_top ne "" && $west_edge ne "" && $east_edge ne "" } {
  foreach lane [lsort -integer [dict keys $lane_banks]] {
    if { [dict size [dict get $lane_banks $lane]] != 2 } {
      continue
    }
    lassign [dict get $lane_banks $lane tap] tx0 ty0 tx1 ty1
    lassign [dict get $lane_banks $lane history] hx0 hy0 hx1 hy1
    lappend regions [list lane$lane [expr { min($tx0, $hx0) }] [expr { min($ty1, $hy1) }] \
                       [expr { max($tx1, $hx1) }] [expr { max($ty0, $hy0) }]]
  }
  lappend regions [list residual [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] $residual_top]
  lappend regions [list spine $west_edge $residual_top $east_edge [microns [$die yMax]]]
}

# Groups by name: spare_REGION_GROUP_FUNCTION_INDEX
set spare_total 0
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  incr spare_total
  if { ![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> region group function index] } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend spare_groups "${region}_$group" [list $function [[$inst getMaster] getName] [microns $x] [microns $y]]
}

set complete [dict create]
foreach key [dict keys $spare_groups] {
  set cells [dict get $spare_groups $key]
  set functions [lsort -unique [lmap cell $cells { lindex $cell 0 }]]
  set buffers [lsort -unique [lmap cell $cells { expr { [lindex $cell 0] eq "buf" ? [lindex $cell 1] : [continue] } }]]
  set lacking [lmap function $spare_functions { expr { $function in $functions ? [continue] : $function } }]
  if { [llength $lacking] || [llength $buffers] < 2 } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr { $sum_x + [lindex $cell 2] }]
    set sum_y [expr { $sum_y + [lindex $cell 3] }]
  }
  dict set complete $key [list [expr { $sum_x / [llength $cells] }] [expr { $sum_y / [llength $cells] }] [llength $cells]]
}

proc register_centre { cells } {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [microns [expr { round($sum_x / [llength $cells]) }]] [microns [expr { round($sum_y / [llength $cells]) }]]]
}

set region_lines {}
set lacking_regions {}
if { ![string is double -strict $reach] } {
  lappend lacking_regions "SPARE_REACH is not set"
} elseif { [llength $regions] == 0 } {
  lappend lacking_regions "the banks give no regions"
}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set count 0
  dict for { key centre } $complete {
    lassign $centre x y
    if { [string match ${name}_* $key] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      incr count
    }
  }
  lappend region_lines "$name $count"
  if { $count == 0 } {
    lappend lacking_regions $name
  }
}

# The port sides and the TAP need the netlist's timing graph, which a DEF
# read over LEFs alone does not give
set sides {north ref_* west rx_* east out_* tap u_tap.*}
foreach { side pattern } $sides {
  set count 0
  if { [string is double -strict $reach] && [file extension $design_path] ne ".def" } {
    if { $side eq "tap" } {
      set cells [get_cells -quiet -hierarchical $pattern]
    } elseif { $side eq "east" } {
      set cells [get_fanin -to [get_ports $pattern] -startpoints_only -flat -only_cells]
    } else {
      set cells [get_fanout -from [get_ports $pattern] -endpoints_only -flat -only_cells]
    }
    set cells [lmap cell $cells { expr { [get_property $cell is_hierarchical] ? [continue] : $cell } }]
    if { [llength $cells] } {
      lassign [register_centre $cells] side_x side_y
      dict for { key centre } $complete {
        lassign $centre x y
        if { [string match ${side}_* $key] && abs($x - $side_x) + abs($y - $side_y) <= $reach } {
          incr count
        }
      }
    }
  }
  lappend region_lines "$side $count"
  if { $count == 0 } {
    lappend lacking_regions $side
  }
}

set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isFiller] && [$master getType] eq "CORE" && ![string match spare_* [$inst getName]] } {
    incr logic_count
  }
}
set share [expr { $logic_count > 0 ? 100.0 * $spare_total / $logic_count : 0.0 }]
result spare_groups [expr { [llength $lacking_regions] == 0 }] \
  [format "%d spare cells (%.2f%% of %d cells), %d complete groups; by region: %s%s" \
    $spare_total $share $logic_count [dict size $complete] [join $region_lines ", "] \
    [expr { [llength $lacking_regions] ? "; no group in [join $lacking_regions {, }]" : "" }]]

# Every register within the reach of a complete group (um, along x and y)
set farthest 0.0
set farthest_name ""
set centres [dict values $complete]
foreach inst [$block getInsts] {
  if { ![is_flop [$inst getMaster]] || [string match spare_* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set nearest ""
  foreach centre $centres {
    set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest eq "" } {
    set farthest inf
    set farthest_name [$inst getName]
    break
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
result spare_reach [expr { [string is double -strict $reach] && $farthest ne "inf" && $farthest <= $reach }] \
  [format "farthest register %s, %s um from a spare group (at most %s um)" $farthest_name \
    [expr { [string is double -strict $farthest] ? [format %.1f $farthest] : $farthest }] $reach]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "Floorplan check: $passed of [expr { $passed + $failed }] checks pass"
if { $failed > 0 } {
  exit 1
}
