# ==============================================================================
# handoff_sdc_check.tcl: read back one mode's hand-off constraints
# ==============================================================================

# HANDOFF_SDC_MODE names the mode. A fresh session reads the hand-off
# netlist and slow SPEF with the kit's views, as a chip team's timer would.
# Any message while the constraints are read fails the hand-off. In func
# mode the project's constraints are read next, over the same session, and
# both worst slacks are printed.
set mode $::env(HANDOFF_SDC_MODE)
set handoff $::env(RESULTS_DIR)/handoff

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $handoff/6_final.v
link_design echo_canceller

# The netlist leaves out the antenna diodes, whose pins the SPEF still
# names. Those messages are counted, and any other fails.
utl::redirectStringBegin
read_spef $handoff/6_final_slow.spef
set messages [utl::redirectStringEnd]
set found [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $messages]
set other [lsearch -all -inline -not -regexp $found { (net|instance) (ANTENNA|MACRO_DIODE)_\d+(:A)? not found|STA-16(48|50)\] message limit}]
set diodes [lsort -unique [regexp -all -inline {(?:ANTENNA|MACRO_DIODE)_\d+} $messages]]
puts "SPEF: [expr { [llength $found] - [llength $other] }] messages on the pins of [llength $diodes] antenna diodes"
if { [llength $other] > 0 } {
  utl::error FLW 61 "SPEF read with messages: [join [lrange $other 0 4] {; }]"
}

proc report_slack { label } {
  set values [list [sta::worst_slack -max] [sta::worst_slack -min]]
  set line [format "%-22s setup WNS %7.3f  hold WNS %7.3f" $label {*}$values]
  foreach { name option ports delay } [list inputs -from [all_inputs] max outputs -to [all_outputs] max \
                                         "input hold" -from [all_inputs] min "output hold" -to [all_outputs] min] {
    set ends [find_timing_paths $option $ports -path_delay $delay -sort_by_slack]
    set end [lindex $ends 0]
    lappend values [sta::time_sta_ui [$end slack]]
    append line [format "  %s %7.3f at %s" $name [sta::time_sta_ui [$end slack]] [get_full_name [[$end path] pin]]]
  }
  puts "$line ns"
  return $values
}

utl::teeStringBegin
read_sdc $handoff/echo_canceller_$mode.sdc
set messages [utl::teeStringEnd]
set found [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
if { [llength $found] > 0 } {
  utl::error FLW 62 "echo_canceller_$mode.sdc read with messages: [join [lrange $found 0 4] {; }]"
}
puts "echo_canceller_$mode.sdc: read without messages"
set handoff_values [report_slack "$mode, hand-off SDC"]

# The project's constraints replace every clock, port delay and exception of
# the hand-off file, which holds the same commands with the same objects.
if { $mode eq "func" } {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set project_values [report_slack "$mode, project SDC"]
  # The hand-off file must time as the project's constraints do
  foreach name {"setup WNS" "hold WNS" inputs outputs "input hold" "output hold"} \
          a $handoff_values b $project_values {
    if { abs($a - $b) > 0.005 } {
      utl::error FLW 65 [format "hand-off and project constraints differ at %s: %.3f and %.3f ns" $name $a $b]
    }
  }
  puts "func: the hand-off and project constraints give the same six slacks within 5 ps"
}
