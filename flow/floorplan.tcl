# ==============================================================================
# floorplan.tcl: outline, SRAM columns, keep-outs and pins
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_scan.odb

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set pitch_x     $::env(TRACK_PITCH_X)
set pitch_y     $::env(TRACK_PITCH_Y)

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-9) * $step }]
}

proc snap_near { value step } {
  return [expr { round($value / $step) * $step }]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the frozen scan netlist and the
# SRAMs at 54% utilization, 3:2 wide (specification, section 9), and the
# core is given as numbers. Its width is a multiple of 2.4 um (five sites),
# which keeps the tap straps at W / 20 steps on the manufacturing grid, and
# its height a whole number of rows. A margin of a few tracks around the
# core keeps the edge rails and their via stacks inside the die.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) } {
    lappend srams $inst
  }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if { abs($core_width / (5 * $site_width) - round($core_width / (5 * $site_width))) > 1e-6 ||
     abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 } {
  flow_fail "core of $core_width x $core_height um is off the site and row grid"
}
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)
set core_x0     $margin_x
set core_y0     $margin_y
set core_x1     [expr { $core_x0 + $core_width }]
set core_y1     [expr { $core_y0 + $core_height }]
set width       [expr { $core_x1 + $margin_x }]
set height      [expr { $core_y1 + $margin_y }]

puts "Outline"
puts [format "  standard cells  %12.1f um2" $cell_area]
puts [format "  SRAMs           %12.1f um2  (%d x %.2f x %.2f um)" $macro_area [llength $srams] $sram_width $sram_height]
puts [format "  core            %8.2f x %.2f um = %.1f um2, utilization %.2f%%, aspect %.3f" \
  $core_width $core_height [expr { $core_width * $core_height }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
  [expr { $core_width / $core_height }]]
puts [format "  die             %8.2f x %.2f um" $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::env(PLACE_SITE)

# ------------------------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------------------------

# The platform's tracks miss the cells' pin grid. Every signal layer gets the
# cell grid (0.48 um across, 0.42 um up).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------------------

# Each column holds, from the top: tap bank (pins down), lane band, history
# bank (mirrored, pins up), 10 um gap, the next lane's tap bank, its band and
# history bank, 10 um gap, and the residual bank (pins down) over the
# residual band. Lanes 0 and 1 and the coefficient bank are on the west,
# lanes 2 and 3 and the basis bank on the east.
set lane_band $::env(LANE_BAND_HEIGHT)
set gap       $::env(MACRO_GAP)
set residual_band [expr { $core_height - 5 * $sram_height - 2 * $gap - 2 * $lane_band }]
puts [format "  lane bands      %8.2f um, residual band %.2f um, spine %.2f um wide" \
  $lane_band $residual_band [expr { $core_width - 2 * $sram_width }]]
if { $residual_band < 100 } {
  flow_fail "residual band of $residual_band um is too low"
}

set top_y         [snap_down [expr { $core_y1 - $sram_height }] $pitch_y]
set column_west_x $core_x0
set column_east_x [snap_down [expr { $core_x1 - $sram_width }] $pitch_x]

# Column slots: upper lane, lower lane, residual bank
set tap_upper_y     $top_y
set history_upper_y [snap_down [expr { $tap_upper_y - $lane_band - $sram_height }] $pitch_y]
set tap_lower_y     [snap_down [expr { $history_upper_y - $gap - $sram_height }] $pitch_y]
set history_lower_y [snap_down [expr { $tap_lower_y - $lane_band - $sram_height }] $pitch_y]
set residual_y      [snap_down [expr { $history_lower_y - $gap - $sram_height }] $pitch_y]

# Lane to column and slot
set lane_slots [dict create \
  0 [list $column_west_x $tap_upper_y $history_upper_y] \
  1 [list $column_west_x $tap_lower_y $history_lower_y] \
  2 [list $column_east_x $tap_upper_y $history_upper_y] \
  3 [list $column_east_x $tap_lower_y $history_lower_y]]

set placed 0
foreach inst $srams {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {gen_lane\[(\d+)\]\.u_lane\.u_(tap|history)_bank\.u_sram$} $name -> lane bank] } {
    lassign [dict get $lane_slots $lane] x tap_y history_y
    if { $bank == "tap" } {
      set location [list $x $tap_y]
      set orientation R0
    } else {
      set location [list $x $history_y]
      set orientation MX
    }
  } elseif { [regexp {u_residual\.u_coef_bank\.u_sram$} $name] } {
    set location [list $column_west_x $residual_y]
    set orientation R0
  } elseif { [regexp {u_residual\.u_basis_bank\.u_sram$} $name] } {
    set location [list $column_east_x $residual_y]
    set orientation R0
  } else {
    flow_fail "SRAM $name has no slot in the floorplan"
    continue
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-45s %-2s at %8.2f %8.2f" $name $orientation {*}$location]
  incr placed
}
if { $placed != 10 } {
  flow_fail "placed $placed SRAMs, expected 10"
}

# ------------------------------------------------------------------------------
# Rows and keep-outs
# ------------------------------------------------------------------------------

# A short halo keeps cells off the strips' side edges. The pin edges get a
# deeper halo and then a partial blockage, so that the pin registers stay
# close but leave the router room to reach every pin.
set side_keepout $::env(SPINE_SIDE_KEEPOUT)
set edge_keepout [expr { $gap / 2.0 + 0.5 }]
cut_rows -halo_width_x $side_keepout -halo_width_y $edge_keepout -row_min_width 10

set pin_depth $::env(PIN_EDGE_KEEPOUT)
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr { [ord::dbu_to_microns [$box xMin]] - $side_keepout }]
  set x1 [expr { [ord::dbu_to_microns [$box xMax]] + $side_keepout }]
  if { [$inst getOrient] == "MX" } {
    set y0 [expr { [ord::dbu_to_microns [$box yMax]] + $edge_keepout }]
    set y1 [expr { $y0 + $pin_depth }]
  } else {
    set y1 [expr { [ord::dbu_to_microns [$box yMin]] - $edge_keepout }]
    set y0 [expr { $y1 - $pin_depth }]
  }
  create_blockage -region [list [expr { max($x0, $core_x0) }] $y0 [expr { min($x1, $core_x1) }] $y1] \
    -max_density $::env(PIN_EDGE_DENSITY)
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each bus is spread at a fixed pitch, centred on the edge segment that faces
# its logic: reference over the spine, receive beside lane band 1, output
# beside lane band 3, and clock, test and scan along the south edge.

# Names in bit order within each pattern. Sorting the port handles
# themselves put the bus bits out of order along the edges (run 13).
proc pin_names { patterns } {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# Pins of 0.8 um stand inside the die with one end on its edge
proc place_row { names edge centre pitch } {
  global width height
  set count [llength $names]
  set start [expr { $centre - ($count - 1) * $pitch / 2.0 }]
  set index 0
  foreach name $names {
    set position [expr { $start + $index * $pitch }]
    switch $edge {
      north { place_pin -pin_name $name -layer Metal2 -location [list $position [expr { $height - 0.4 }]] -pin_size {0.2 0.8} }
      south { place_pin -pin_name $name -layer Metal2 -location [list $position 0.4] -pin_size {0.2 0.8} }
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0.4 $position] -pin_size {0.8 0.2} }
      east  { place_pin -pin_name $name -layer Metal3 -location [list [expr { $width - 0.4 }] $position] -pin_size {0.8 0.2} }
    }
    incr index
  }
}

set centre_x [snap_near [expr { $width / 2.0 }] $pitch_x]

place_row [pin_names {ref_valid ref_ready ref_type ref_channel* ref_i* ref_q*}] north $centre_x [expr { 20 * $pitch_x }]
place_row [pin_names {rx_valid rx_channel* rx_i* rx_q*}] west \
  [snap_near [expr { $tap_lower_y - $lane_band / 2.0 }] $pitch_y] [expr { 16 * $pitch_y }]
place_row [pin_names {out_valid out_tag out_channel* out_i* out_q*}] east \
  [snap_near [expr { $tap_lower_y - $lane_band / 2.0 }] $pitch_y] [expr { 14 * $pitch_y }]

# South: clock at the centre, controls and TAP beside it, one scan pair
# under each eighth of the width for the clk chains, the tck chain at the TAP
place_pin -pin_name clk -layer Metal2 -location [list $centre_x 0.4] -pin_size {0.2 0.8}
place_row [pin_names {rst_n test_mode scan_en}] south [expr { $centre_x - 40 * $pitch_x }] [expr { 20 * $pitch_x }]
place_row [pin_names {tck trst_n tms tdi tdo tdo_en scan_in[8] scan_out[8]}] south \
  [expr { $centre_x + 100 * $pitch_x }] [expr { 20 * $pitch_x }]
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set chain_x [snap_near [expr { $core_x0 + ($chain + 0.5) * $core_width / $::env(SCAN_CHAINS) }] $pitch_x]
  place_row [list scan_in\[$chain\] scan_out\[$chain\]] south $chain_x [expr { 10 * $pitch_x }]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  flow_fail "pins without a place: $unplaced"
}

check_macros
save_stage 2_2_floorplan_macro
