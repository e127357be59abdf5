# ==============================================================================
# spare_cells.tcl: spare cell groups for metal-only changes
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage 3_2_place_scan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set ::row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] dy]]

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

# Each clock region is cut into tiles of about SPARE_TILE um, and every tile
# that holds logic gets a group at the centre of its cells, so that a group
# stays among the registers that it serves.
proc tile_counts { width height size } {
  return [list [expr { max(1, round($width / $size)) }] [expr { max(1, round($height / $size)) }]]
}

set cells_by_tile [dict create]
set tile_size $::env(SPARE_TILE)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set region [clock_region $x $y]
  foreach entry [clock_regions] {
    lassign $entry name x0 y0 x1 y1
    if { $name eq $region } {
      break
    }
  }
  lassign [tile_counts [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] $tile_size] columns rows
  set column [expr { min($columns - 1, max(0, int(($x - $x0) / ($x1 - $x0) * $columns))) }]
  set row [expr { min($rows - 1, max(0, int(($y - $y0) / ($y1 - $y0) * $rows))) }]
  dict lappend cells_by_tile [list $region $row $column] [list $x $y]
}

set sites {}
foreach entry [clock_regions] {
  set region [lindex $entry 0]
  set index 0
  foreach key [lsort -dictionary [dict keys $cells_by_tile [list $region * *]]] {
    set points [dict get $cells_by_tile $key]
    if { [llength $points] < $::env(SPARE_MIN_CELLS) } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    lappend sites [list $region $index [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
    incr index
  }
}

# One more group beside each side's port registers and beside the TAP
proc register_centre { cells } {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [ord::dbu_to_microns [expr { round($sum_x / [llength $cells]) }]] \
               [ord::dbu_to_microns [expr { round($sum_y / [llength $cells]) }]]]
}

set port_cells [dict create \
  north [get_fanout -from [get_ports ref_*] -endpoints_only -flat -only_cells] \
  west  [get_fanout -from [get_ports rx_*] -endpoints_only -flat -only_cells] \
  east  [get_fanin -to [get_ports out_*] -startpoints_only -flat -only_cells] \
  tap   [get_cells -hierarchical u_tap.*]]
dict for { side cells } $port_cells {
  set cells [lsearch -all -inline -not -exact [lmap cell $cells {
    expr { [get_property $cell is_hierarchical] ? "" : $cell }
  }] ""]
  if { [llength $cells] == 0 } {
    flow_fail "no $side registers to place a spare group beside"
    continue
  }
  lappend sites [list $side 0 {*}[register_centre $cells]]
}

# Registers beyond the reach of every group
proc is_register { master } {
  return [expr { [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"
                 && [$master findMTerm GCLK] eq "NULL" }]
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![is_register $master] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A tile whose registers have too few cells around them for a group of its
# own can still lie beyond the reach of its neighbours' groups. Each such
# tile gets a group at the centre of the registers left out. The aim is 50 um
# inside the reach, since a group spans about 60 um and legalization moves it.
set aim [expr { $::env(SPARE_REACH) - 50.0 }]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set far [dict create]
  foreach point $registers {
    lassign $point x y
    set nearest 1e9
    foreach site $sites {
      set nearest [expr { min($nearest, abs($x - [lindex $site 2]) + abs($y - [lindex $site 3])) }]
    }
    if { $nearest > $aim } {
      set key [list [clock_region $x $y] [expr { int($x / $tile_size) }] [expr { int($y / $tile_size) }]]
      dict lappend far $key $point
    }
  }
  if { [dict size $far] == 0 } {
    break
  }
  dict for { key points } $far {
    set region [lindex $key 0]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    set index [llength [lsearch -all -index 0 $sites $region]]
    lappend sites [list $region $index [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
    puts "Spare group $region $index for [llength $points] registers beyond [format %.0f $aim] um"
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Each group can build a small patch. Inputs are tied low, except the flops'
# resets, and every tie cell drives at most eight pins. The flops hang on
# clk, so that a patch needs no new clock wire, and keep their scan inputs
# tied off the chains.
set group_cells {
  {inv   sg13g2_inv_1   2}
  {inv   sg13g2_inv_4   1}
  {nand2 sg13g2_nand2_1 2}
  {nor2  sg13g2_nor2_1  2}
  {aoi21 sg13g2_a21oi_1 1}
  {oai21 sg13g2_o21ai_1 1}
  {mux2  sg13g2_mux2_1  1}
  {xor2  sg13g2_xor2_1  1}
  {xnor2 sg13g2_xnor2_1 1}
  {buf   sg13g2_buf_2   1}
  {buf   sg13g2_buf_8   1}
  {tiehi sg13g2_tiehi   1}
  {tielo sg13g2_tielo   1}
  {flop  sg13g2_sdfrbp_1 2}
}
set clock_net [[$block findBTerm clk] getNet]
set tie_limit $::env(SPARE_TIE_FANOUT)

proc place_cell { inst x y } {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# The pins of a group go to tie cells of one kind, eight at a time
proc tie_pins { group kind master pins limit x y } {
  set block [ord::get_db_block]
  set output [expr { $kind eq "low" ? "L_LO" : "L_HI" }]
  set created {}
  for { set first 0 } { $first < [llength $pins] } { incr first $limit } {
    set index [llength $created]
    set inst [odb::dbInst_create $block $master ${group}_${kind}tie_$index]
    place_cell $inst $x [expr { $y - 2 * $::row_height }]
    set net [odb::dbNet_create $block ${group}_${kind}_$index]
    [$inst findITerm $output] connect $net
    foreach iterm [lrange $pins $first [expr { $first + $limit - 1 }]] {
      $iterm connect $net
    }
    lappend created $inst
  }
  return $created
}

set spare_count 0
set spare_area 0.0
set report_lines [list [format "%-10s %5s %9s %9s %6s" region group x y cells]]
foreach site $sites {
  lassign $site region index x y
  set group spare_${region}_$index
  set low_pins {}
  set high_pins {}
  set created {}
  set offset 0.0
  foreach entry $group_cells {
    lassign $entry function cell count
    set master [$db findMaster $cell]
    if { $master eq "NULL" } {
      utl::error FLW 30 "no cell $cell"
    }
    for { set copy 0 } { $copy < $count } { incr copy } {
      set name ${group}_${function}_[llength [lsearch -all -glob $created "${group}_${function}_*"]]
      set inst [odb::dbInst_create $block $master $name]
      place_cell $inst [expr { $x + $offset }] $y
      set offset [expr { $offset + [ord::dbu_to_microns [$master getWidth]] }]
      lappend created $name
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          RESET_B { lappend high_pins $iterm }
          default { lappend low_pins $iterm }
        }
      }
    }
  }
  set ties [concat \
    [tie_pins $group low [$db findMaster $tielo] $low_pins $tie_limit $x $y] \
    [tie_pins $group high [$db findMaster $tiehi] $high_pins $tie_limit $x $y]]
  set count [expr { [llength $created] + [llength $ties] }]
  incr spare_count $count
  foreach name [concat $created [lmap inst $ties { $inst getName }]] {
    set master [[$block findInst $name] getMaster]
    set spare_area [expr { $spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  lappend report_lines [format "%-10s %5d %9.1f %9.1f %6d" $region $index $x $y $count]
}

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isFiller] && ![string match spare_* [$inst getName]] } {
    incr logic_cells
  }
}
lappend report_lines [format "Spare cells: %d in %d groups, %.0f um2, %.2f%% of %d cells" \
  $spare_count [llength $sites] $spare_area [expr { 100.0 * $spare_count / $logic_cells }] $logic_cells]
set handle [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $handle [join $report_lines "\n"]
close $handle
puts [join $report_lines "\n"]

# Later stages may neither remove nor resize the spare gates and ties. The
# spare flops stay free of dont_touch, which stops the tree builder
# (ODB-0370), and global connection skips cells that have it (ODB-0383), so
# the supplies are connected first.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]] } {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        $net setDoNotTouch 1
      }
    }
  }
}
estimate_parasitics -placement
report_design_area

save_stage 3_2_place_spares
