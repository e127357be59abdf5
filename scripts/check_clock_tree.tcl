# ==============================================================================
# check_clock_tree.tcl: clk insertion delay, band skew and SRAM lead
# ==============================================================================

# CLOCK_DB names the database, CLOCK_SPEF optional parasitics, CLOCK_MODES the
# modes (all four by default), CLOCK_SDC other constraints and CLOCK_OUT the
# report folder. With several modes the script runs itself once for each in a
# fresh session, because the SDC reads its mode only once.

set root        [file normalize [file join [file dirname [info script]] ..]]
set out         [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : [file join $root build/checks/clock_tree]}]
set modes       [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : "func shift capture bist"}]
set insertion_cap    3.0
set insertion_target 2.6
set sram_lead_window {0.92 3.37}
set port_window      {2.7 2.85}
set threads     4

proc stop { message } {
  puts "CLOCK TREE FAIL: $message"
  if { [info exists ::report_file] } {
    set handle [open $::report_file w]
    puts $handle [join [concat $::lines [list "FAIL $message"]] "\n"]
    close $handle
  }
  exit 1
}

if { ![info exists ::env(CLOCK_DB)] || ![file isfile $::env(CLOCK_DB)] } {
  stop "CLOCK_DB does not name a database"
}
file mkdir $out

# ------------------------------------------------------------------------------
# One session for each mode
# ------------------------------------------------------------------------------

if { [llength $modes] > 1 } {
  set failed {}
  foreach mode $modes {
    set mode_report [file join $out $mode.txt]
    file delete -force $mode_report
    set ::env(CLOCK_MODES) $mode
    set status [catch { exec openroad -exit -no_init -no_splash -threads $threads [info script] \
                          > [file join $out $mode.log] 2>@1 }]
    if { ![file exists $mode_report] } {
      puts "FAIL mode $mode: no report, see [file join $out $mode.log]"
      lappend failed $mode
      continue
    }
    set handle [open $mode_report]
    puts -nonewline [read $handle]
    close $handle
    if { $status } {
      lappend failed $mode
    }
  }
  if { [llength $failed] } {
    stop "modes [join $failed {, }] fail"
  }
  puts "CLOCK TREE PASS: insertion delay within $insertion_cap ns in every mode"
  exit 0
}

# ------------------------------------------------------------------------------
# Design, slow corner, mode
# ------------------------------------------------------------------------------

set mode $modes
set report_file [file join $out $mode.txt]
set lines {}
set failures 0
proc line { text } {
  lappend ::lines $text
  puts $text
}
proc miss { text } {
  incr ::failures
  line "FAIL $text"
}

if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
if { ![info exists ::env(PDK_ROOT)] } {
  stop "PDK_ROOT is not set"
}
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/echo_canceller.sdc"}]
foreach path [list $cell_liberty $sram_liberty $sdc] {
  if { ![file isfile $path] } {
    stop "$path is missing"
  }
}
read_liberty $cell_liberty
read_liberty $sram_liberty
read_db $::env(CLOCK_DB)
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from $::env(CLOCK_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
line "Mode $mode: $::env(CLOCK_DB), slow corner, derate 0.95/1.05, propagated clocks, parasitics $parasitics"

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sinks of clk
# ------------------------------------------------------------------------------

# Flops by their rising edge, SRAM clock pins by name. A flop that clk
# reaches inverted would need its own edge, and none is planned.
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set falling [all_registers -fall_clock clk -edge_triggered -clock_pins]
if { [llength $falling] } {
  miss "[llength $falling] clk registers take the falling edge, which this check does not measure"
}
set register_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ne $sram_master } {
    lappend register_pins $pin
  }
}
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master" *] \
                 -filter "direction == input && name =~ *CLK"]
if { [llength $register_pins] == 0 || [llength $sram_pins] == 0 } {
  stop "found [llength $register_pins] clk registers and [llength $sram_pins] SRAM clock pins"
}

proc latency { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] } {
    stop "[get_full_name $pin] has no clk arrival"
  }
  return $value
}

# The tree's root: clock pins that hang straight on the port net
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK} } {
    incr direct
  }
}
if { $direct > 8 } {
  miss "no clock tree: the clk port drives $direct clock pins without a buffer"
}

# ------------------------------------------------------------------------------
# Regions from the banks
# ------------------------------------------------------------------------------

# A lane band lies between its tap and history banks, the residual band below
# the coefficient and basis banks, and the spine between the two columns
# above it. Anything else (the gaps between banks) is counted as other.
set die_middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
set regions {}
set west_edge ""
set east_edge ""
set residual_top ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if { [$box xMax] < $die_middle } {
    set west_edge [expr { $west_edge eq "" ? [$box xMax] : max($west_edge, [$box xMax]) }]
  } else {
    set east_edge [expr { $east_edge eq "" ? [$box xMin] : min($east_edge, [$box xMin]) }]
  }
  if { [regexp {^gen_lane\[(\d+)\]\.u_lane\.u_(tap|history)_bank} $name -> lane kind] } {
    dict set banks $lane $kind $box
  } elseif { [string match u_residual.* $name] } {
    set residual_top [expr { $residual_top eq "" ? [$box yMin] : min($residual_top, [$box yMin]) }]
  }
}
if { $west_edge eq "" || $east_edge eq "" || $residual_top eq "" || ![info exists banks] } {
  stop "the banks do not give the lane bands, the spine and the residual band"
}
foreach lane [lsort -integer [dict keys $banks]] {
  if { [dict size [dict get $banks $lane]] != 2 } {
    stop "lane $lane lacks a tap or a history bank"
  }
  set upper [dict get $banks $lane tap]
  set lower [dict get $banks $lane history]
  if { [$upper yMin] < [$lower yMin] } {
    lassign [list $lower $upper] upper lower
  }
  lappend regions [list "lane $lane" \
    [expr { min([$upper xMin], [$lower xMin]) }] [$lower yMax] \
    [expr { max([$upper xMax], [$lower xMax]) }] [$upper yMin]]
}
set die [$block getDieArea]
lappend regions [list residual [$die xMin] [$die yMin] [$die xMax] $residual_top]
lappend regions [list spine $west_edge $residual_top $east_edge [$die yMax]]

proc region_of { pin } {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach region $::regions {
    lassign $region name x_low y_low x_high y_high
    if { $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high } {
      return $name
    }
  }
  return other
}

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set sum 0.0
set band_latencies [dict create]
foreach pin $register_pins {
  set value [latency $pin]
  set sum [expr { $sum + $value }]
  dict lappend band_latencies [region_of $pin] $value
  if { $value > $worst } {
    set worst $value
    set worst_pin [get_full_name $pin]
  }
}
set sram_latencies {}
foreach pin $sram_pins {
  set value [latency $pin]
  lappend sram_latencies $value
  if { $value > $worst } {
    set worst $value
    set worst_pin [get_full_name $pin]
  }
}
set register_mean [expr { $sum / [llength $register_pins] }]

set verdict [expr { $worst <= $insertion_cap ? "within" : "above" }]
line [format "Insertion delay: %.3f ns at %s, %s the %.1f ns cap (target %.1f ns)" \
  $worst $worst_pin $verdict $insertion_cap $insertion_target]
if { $worst > $insertion_cap } {
  miss [format "insertion delay %.3f ns above %.1f ns" $worst $insertion_cap]
}

proc figures { values } {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [llength $values] $low $mean $high [expr { $high - $low }]]
}

line [format "%-10s %6s %8s %8s %8s %8s" band sinks min mean max skew]
foreach name [lsort [dict keys $band_latencies]] {
  line [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $name {*}[figures [dict get $band_latencies $name]]]
}
line [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" "all flops" {*}[figures [concat {*}[dict values $band_latencies]]]]
line [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" "SRAM pins" {*}[figures $sram_latencies]]

# ------------------------------------------------------------------------------
# SRAM lead and port registers
# ------------------------------------------------------------------------------

lassign $sram_lead_window lead_low lead_high
set leads {}
set outside {}
foreach pin $sram_pins value $sram_latencies {
  set lead [expr { $register_mean - $value }]
  lappend leads $lead
  if { $lead < $lead_low || $lead > $lead_high } {
    lappend outside [format "  %-52s %.3f ns" [get_full_name $pin] $lead]
  }
}
line [format "SRAM lead on the flop mean of %.3f ns: %.3f to %.3f ns, %d of %d pins outside %.2f to %.2f ns, the specification's window" \
  $register_mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $outside] [llength $leads] $lead_low $lead_high]
foreach entry $outside {
  line $entry
}
if { [llength $outside] } {
  miss [format "SRAM lead: %d of %d pins outside %.2f to %.2f ns" [llength $outside] [llength $leads] $lead_low $lead_high]
}

set port_registers [dict create]
foreach cell [concat \
    [get_fanout -from [get_ports {rx_* ref_*}] -endpoints_only -flat -only_cells] \
    [get_fanin -to [get_ports {out_* ref_ready}] -startpoints_only -flat -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
set port_latencies {}
set outside {}
lassign $port_window port_low port_high
foreach pin $register_pins {
  if { [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] } {
    set value [latency $pin]
    lappend port_latencies $value
    if { $value < $port_low || $value > $port_high } {
      lappend outside [format "  %-52s %.3f ns" [get_full_name $pin] $value]
    }
  }
}
if { [llength $port_latencies] == 0 } {
  stop "no register found on the rx_, ref_ and out_ ports"
}
lassign [figures $port_latencies] count low mean high
line [format "Port registers: %d, %.3f to %.3f ns (mean %.3f), %d outside %.2f to %.2f ns, the specification's window" \
  $count $low $high $mean [llength $outside] $port_low $port_high]
foreach entry $outside {
  line $entry
}
if { [llength $outside] } {
  miss [format "port registers: %d of %d outside %.2f to %.2f ns" [llength $outside] $count $port_low $port_high]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
if { $failures } {
  exit 1
}
exit 0
