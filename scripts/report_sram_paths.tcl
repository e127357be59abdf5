# ==============================================================================
# report_sram_paths.tcl: SRAM clock lead and path slack per corner
# ==============================================================================

# SRAM_DB names the routed database and SRAM_SPEF_SLOW and SRAM_SPEF_FAST the
# extracted parasitics of the two sign-off corners. SRAM_MODES lists the modes
# (func and bist by default), SRAM_MARGIN the allowance for the flow's own
# extraction and SRAM_OUT the report folder. Each corner and mode is timed in
# a fresh session, as sign-off times them.

set root    [file normalize [file join [file dirname [info script]] ..]]
set out     [expr {[info exists ::env(SRAM_OUT)] ? $::env(SRAM_OUT) : [file join $root build/reports/sram_paths]}]
set modes   [expr {[info exists ::env(SRAM_MODES)] ? $::env(SRAM_MODES) : "func bist"}]
set margin  [expr {[info exists ::env(SRAM_MARGIN)] ? $::env(SRAM_MARGIN) : 0.05}]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set threads 4

proc stop { message } {
  puts "SRAM PATHS FAIL: $message"
  exit 1
}

foreach name {SRAM_DB SRAM_SPEF_SLOW SRAM_SPEF_FAST} {
  if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
    stop "$name does not name a file"
  }
}
file mkdir $out

# ------------------------------------------------------------------------------
# One session for each corner and mode
# ------------------------------------------------------------------------------

if { ![info exists ::env(SRAM_CORNER)] } {
  set leads {}
  set worst {}
  foreach mode $modes {
    foreach role [dict keys $corners] {
      set table [file join $out ${mode}_$role.tsv]
      file delete -force $table
      set ::env(SRAM_CORNER) $role
      set ::env(SRAM_MODE) $mode
      catch { exec openroad -exit -no_init -no_splash -threads $threads [info script] \
                > [file join $out ${mode}_$role.log] 2>@1 }
      if { ![file exists $table] } {
        stop "no table for $mode at the $role corner, see [file join $out ${mode}_$role.log]"
      }
      set handle [open $table]
      foreach row [lrange [split [string trim [read $handle]] \n] 1 end] {
        lassign [split $row \t] pin kind lead slack start end
        dict set leads $pin $role $lead
        if { $slack eq "-" } {
          continue
        }
        if { ![dict exists $worst $pin $role $kind] || $slack < [lindex [dict get $worst $pin $role $kind] 0] } {
          dict set worst $pin $role $kind [list $slack $start $end $mode]
        }
      }
      close $handle
    }
  }
  unset ::env(SRAM_CORNER)

  # Bounds on the slow corner's lead
  # A tree change that moves a pin's slow-corner lead by d moves its fast
  # lead by about d times the fast-to-slow ratio of the tree's stages. The
  # largest ratio of lead over the pins stands in for it, so a fast slack s
  # gives s over that ratio in slow lead. The margin comes off each end.
  set ratio 0.0
  dict for {pin lead} $leads {
    set ratio [expr { max($ratio, [dict get $lead fast] / [dict get $lead slow]) }]
  }
  set kinds {read_setup lower input_setup upper input_hold lower read_hold upper}
  set lower {}
  set upper {}
  set lines {}
  lappend lines [format "%-52s %6s %6s | %-31s | %-31s | %6s %6s" "" lead lead "slow corner slack" "fast corner slack" lower upper]
  lappend lines [format "%-52s %6s %6s | %7s %7s %7s %7s | %7s %7s %7s %7s | %6s %6s" "SRAM clock pin" \
    slow fast read input input read read input input read bound bound]
  lappend lines [format "%-52s %6s %6s | %7s %7s %7s %7s | %7s %7s %7s %7s |" "" "" "" \
    setup setup hold hold setup setup hold hold]
  foreach pin [lsort -dictionary [dict keys $leads]] {
    set slow_lead [dict get $leads $pin slow]
    set cells {}
    set pin_lower {}
    set pin_upper {}
    foreach role [dict keys $corners] {
      set scale [expr { $role eq "slow" ? 1.0 : $ratio }]
      foreach {kind side} $kinds {
        if { ![dict exists $worst $pin $role $kind] } {
          lappend cells -
          continue
        }
        set found [dict get $worst $pin $role $kind]
        set slack [lindex $found 0]
        lappend cells [format %.3f $slack]
        set entry [concat [list 0 $pin $role $kind $slack [dict get $leads $pin $role]] [lrange $found 1 end]]
        if { $side eq "lower" } {
          lset entry 0 [expr { $slow_lead - $slack / $scale + $margin }]
          if { $pin_lower eq "" || [lindex $entry 0] > [lindex $pin_lower 0] } {
            set pin_lower $entry
          }
        } else {
          lset entry 0 [expr { $slow_lead + $slack / $scale - $margin }]
          if { $pin_upper eq "" || [lindex $entry 0] < [lindex $pin_upper 0] } {
            set pin_upper $entry
          }
        }
      }
    }
    if { $pin_lower eq "" || $pin_upper eq "" } {
      stop "no path bounds the lead of $pin"
    }
    lappend lines [format "%-52s %6.3f %6.3f | %7s %7s %7s %7s | %7s %7s %7s %7s | %6.3f %6.3f" \
      $pin $slow_lead [dict get $leads $pin fast] {*}$cells [lindex $pin_lower 0] [lindex $pin_upper 0]]
    if { $lower eq "" || [lindex $pin_lower 0] > [lindex $lower 0] } {
      set lower $pin_lower
    }
    if { $upper eq "" || [lindex $pin_upper 0] < [lindex $upper 0] } {
      set upper $pin_upper
    }
  }

  lappend lines "" [format "Fast-to-slow lead ratio %.3f, margin %.3f ns at each end" $ratio $margin]
  lappend lines [format "Lead window at the slow corner: %.3f to %.3f ns" [lindex $lower 0] [lindex $upper 0]]
  foreach {label end} [list "Lower end" $lower "Upper end" $upper] {
    lassign $end bound pin role kind slack lead start finish mode
    lappend lines [format "%s %.3f ns: %s, %s slack %.3f ns at the %s corner in %s, lead %.3f ns there, %s to %s" \
      $label $bound $pin [string map {_ " "} $kind] $slack $role $mode $lead $start $finish]
  }
  set handle [open [file join $out sram_paths.txt] w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts $line
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Design, corner and mode
# ------------------------------------------------------------------------------

set role   $::env(SRAM_CORNER)
set mode   $::env(SRAM_MODE)
set corner [dict get $corners $role]
set spef   $::env(SRAM_SPEF_[string toupper $role])

# The kit characterizes the SRAM's fast view at -55 C, and sign-off pairs it
# with the cells' -40 C view.
set sram_corner [string map {m40C m55C} $corner]

if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
if { ![info exists ::env(PDK_ROOT)] } {
  stop "PDK_ROOT is not set"
}
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
set sdc          $root/constraints/echo_canceller.sdc
foreach path [list $cell_liberty $sram_liberty $sdc] {
  if { ![file isfile $path] } {
    stop "$path is missing"
  }
}
suppress_message STA 1010
read_liberty $cell_liberty
read_liberty $sram_liberty
read_db $::env(SRAM_DB)

# Parasitics go in ahead of the constraints, because the SDC measures the
# mean clock arrival for its port delays.
read_spef $spef
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_ROLE)   $role
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
puts "Mode $mode, $role corner: $cell_liberty, $sram_liberty, $spef"

# ------------------------------------------------------------------------------
# Register mean
# ------------------------------------------------------------------------------

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] } {
    stop "[get_full_name $pin] has no clk arrival"
  }
  return $value
}

set sum 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ne $sram_master } {
    set sum [expr { $sum + [arrival $pin] }]
    incr count
  }
}
if { $count == 0 } {
  stop "no clk registers"
}
set register_mean [expr { $sum / $count }]
puts [format "Register mean %.4f ns over %d clock pins" $register_mean $count]

# ------------------------------------------------------------------------------
# Paths at each SRAM clock pin
# ------------------------------------------------------------------------------

# The worst path's slack, start and end, as one table row
proc worst { kind side args } {
  set found {- - -}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if { [string is double -strict $value] && ([lindex $found 0] eq "-" || $value < [lindex $found 0]) } {
      set found [list [format %.4f $value] [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  lappend ::rows [join [concat [list $::name $kind $::lead] $found] \t]
  return [lindex $found 0]
}

set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master" *] \
                 -filter "direction == input && name =~ *CLK"]
if { [llength $sram_pins] == 0 } {
  stop "no SRAM clock pins"
}
set rows [list [join {pin kind lead slack startpoint endpoint} \t]]
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set port [get_property $pin lib_pin_name]

  # A_CLK times the A_ pins other than A_BIST_, A_BIST_CLK the A_BIST_ pins
  set prefix [string range $port 0 end-3]
  set inputs {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set input_port [get_property $input lib_pin_name]
    if { $input_port eq $port || ![string match ${prefix}* $input_port]
         || ($prefix in {A_ B_} && [string match ?_BIST_* $input_port]) } {
      continue
    }
    lappend inputs $input
  }
  if { [llength $inputs] == 0 } {
    stop "$name times no inputs"
  }

  set lead [format %.4f [expr { $register_mean - [arrival $pin] }]]
  foreach {kind side direction objects} [list read_setup max -from $pin read_hold min -from $pin \
                                            input_setup max -to $inputs input_hold min -to $inputs] {
    set slack [worst $kind $side $direction $objects]
    if { $slack eq "-" && ([string match input_* $kind] || ![string match *_BIST_CLK $port]) } {
      stop "no $kind path at $name"
    }
  }
}
set handle [open [file join $out ${mode}_$role.tsv] w]
puts $handle [join $rows \n]
close $handle
puts [join $rows \n]
exit 0
