#!/usr/bin/env tclsh
# ============================================================================
# reset_xcheck.tcl : four-state check of control signals after reset
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set rtl_dir ""
set out_dir ""
set fault 0
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    -rtl    { set arguments [lassign $arguments rtl_dir] }
    -out    { set arguments [lassign $arguments out_dir] }
    -fault  { set fault 1 }
    default { puts "usage: tclsh scripts/reset_xcheck.tcl ?-rtl DIR? ?-out DIR? ?-fault?"; exit 2 }
  }
}
if {$out_dir eq ""} {
  set out_dir [expr {$fault ? "build/test/reset_xcheck_fault" : "build/test/reset_xcheck"}]
}

proc stop {message} {
  puts "RESET XCHECK FAIL: $message"
  exit 1
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Runs a tool into a log, 1 if it exits with an error
proc run {log args} {
  if {[catch {exec {*}$args >& $log} result options]} {
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
      stop "[lindex $args 0] did not run ($result)"
    }
    return 1
  }
  return 0
}

# VCD header: a dict keyed by scope path (a list of names), each a list of
# {name identifier}
proc read_scopes {handle} {
  set scopes [dict create]
  set stack {}
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      {$scope} {
        lappend stack [string trimleft [lindex $words 2] \\]
        if {![dict exists $scopes $stack]} {
          dict set scopes $stack {}
        }
      }
      {$upscope} {
        set stack [lrange $stack 0 end-1]
      }
      {$var} {
        dict lappend scopes $stack [list [lindex $words 4] [lindex $words 3]]
      }
      {$enddefinitions} {
        break
      }
    }
  }
  return $scopes
}

# A hierarchical reference, with names from the flattened design escaped
proc reference {path} {
  set parts {}
  foreach name $path {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
      lappend parts $name
    } else {
      lappend parts "\\$name "
    }
  }
  return [join $parts .]
}

# ============================================================================
# Sources
# ============================================================================

if {![info exists env(PDK_ROOT)]} {
  stop "PDK_ROOT is not set"
}
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set sram_models [list \
  [file join $kit sg13g2_sram verilog RM_IHPSG13_2P_256x32_c2_bm_bist.v] \
  [file join $kit sg13g2_sram verilog RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]]
set cell_library [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v]
set cell_primitives [file join $kit sg13g2_stdcell verilog sg13g2_udp.v]
foreach model [concat $sram_models [list $cell_library $cell_primitives]] {
  if {![file exists $model]} {
    stop "kit model $model is missing"
  }
}
foreach tool {yosys iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    stop "$tool is not installed"
  }
}

file delete -force $out_dir
file mkdir $out_dir

# The design's own file list, or every file of another folder
if {$rtl_dir eq ""} {
  if {![file exists design.json]} {
    stop "design.json is missing"
  }
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} [read_text design.json] match listed]} {
    stop "no file list in design.json"
  }
  set rtl_files [regexp -all -inline {[^",\s]+} $listed]
} else {
  set rtl_files [lsort [glob -nocomplain -directory $rtl_dir *.sv]]
}
set package_file ""
foreach source $rtl_files {
  if {![file exists $source]} {
    stop "$source is missing"
  }
  if {[file tail $source] eq "ec_pkg.sv"} {
    set package_file $source
  }
}
if {$package_file eq ""} {
  stop "ec_pkg.sv is not among the sources"
}
set rtl_files [concat [list $package_file] [lsearch -all -inline -not -exact $rtl_files $package_file]]

# ============================================================================
# Deliberate fault
# ============================================================================

# With -fault the check runs on a copy in which the tdo_en flop of the TAP
# has lost its reset, and it passes only if that copy fails. Contents are
# copied, never links, so the sources stay untouched.
if {$fault} {
  set copy_dir [file join $out_dir rtl]
  file mkdir $copy_dir
  set copied {}
  foreach source $rtl_files {
    set target [file join $copy_dir [file tail $source]]
    write_text $target [read_text $source]
    lappend copied $target
  }
  set rtl_files $copied
  set tap_file [file join $copy_dir ec_tap.sv]
  set text [read_text $tap_file]
  set pattern {\n\s*tdo_en <= 1'b0;}
  set matches [regexp -all $pattern $text]
  if {$matches != 1} {
    stop "the fault needs exactly one reset of tdo_en in ec_tap.sv, found $matches"
  }
  regsub $pattern $text "" text
  write_text $tap_file $text
  puts "fault: tdo_en in [file tail $tap_file] has no reset value"
}

# ============================================================================
# Elaboration
# ============================================================================

# Icarus reads only part of SystemVerilog, so Yosys elaborates the RTL into
# one flat Verilog module first. Flops without a reset keep no initial value,
# and the macros and kit cells stay instances, simulated by the kit's models.
set cell_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib]
set sram_liberty [file join $kit sg13g2_sram lib RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set elaborated [file join $out_dir echo_canceller.v]
set script [join [list \
  "read_liberty -lib $cell_liberty" \
  "read_liberty -lib $sram_liberty" \
  "read_slang --top echo_canceller [join $rtl_files]" \
  "hierarchy -top echo_canceller" \
  "proc" \
  "bwmuxmap" \
  "demuxmap" \
  "opt_clean" \
  "write_verilog -noattr $elaborated"] "; "]
if {[run [file join $out_dir elaborate.log] yosys -p $script]} {
  stop "elaboration failed, see $out_dir/elaborate.log"
}

# ============================================================================
# Kit cells
# ============================================================================

# Icarus cannot parse the whole cell library, so the cells that the design
# instantiates are taken out of it into the build folder at run time.
set cells [lsort -unique [regexp -all -inline {\msg13g2_\w+(?=\s+\S+\s*\()} [read_text $elaborated]]]
set library [read_text $cell_library]
set cell_text ""
foreach cell $cells {
  if {![regexp "\nmodule $cell \\(.*?\nendmodule" $library body]} {
    stop "cell $cell is not in the kit's library"
  }
  append cell_text "`timescale 1ns/10ps\n`celldefine\n[string trimleft $body \n]\n`endcelldefine\n"
}
set cell_file [file join $out_dir kit_cells.v]
write_text $cell_file $cell_text
puts "kit cells taken from the library: [expr {[llength $cells] ? [join $cells {, }] : {none}}]"

set bench [file join tests reset_xcheck_tb.sv]
set sources [concat [list $elaborated $bench] $sram_models [list $cell_file $cell_primitives]]
set sources [lmap source $sources {file normalize $source}]
set here [pwd]

# ============================================================================
# Discovery pass
# ============================================================================

if {[run [file join $out_dir discover_compile.log] iverilog -g2012 -DRESET_XCHECK_DISCOVER \
      -s reset_xcheck_tb -o [file join $out_dir discover.vvp] {*}$sources]} {
  stop "discovery compile failed, see $out_dir/discover_compile.log"
}
cd $out_dir
set failed [run discover_run.log timeout 600 vvp -n discover.vvp]
cd $here
if {$failed || ![file exists [file join $out_dir discover.vcd]]} {
  stop "discovery run failed, see $out_dir/discover_run.log"
}

set handle [open [file join $out_dir discover.vcd]]
set scopes [read_scopes $handle]
close $handle
set top {reset_xcheck_tb dut}
if {![dict exists $scopes $top]} {
  stop "the design was not found in the dump"
}

set top_signals {ref_ready out_valid out_tag out_channel tdo tdo_en}
set sram_pins {A_CLK A_MEN A_WEN A_REN A_BIST_CLK A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN
               B_CLK B_MEN B_WEN B_REN B_BIST_CLK B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_REN}
set gate_pins {CLK GATE SCE GCLK}

# Macros by their BIST pins, clock-gate cells by their four pins
set sram_scopes {}
set gate_scopes {}
dict for {scope variables} $scopes {
  set names [lmap variable $variables {lindex $variable 0}]
  if {"A_BIST_EN" in $names && "B_DOUT" in $names} {
    lappend sram_scopes $scope
  }
  set present 0
  foreach pin $gate_pins {
    if {$pin in $names} {
      incr present
    }
  }
  if {$present == [llength $gate_pins]} {
    lappend gate_scopes $scope
  }
}

# The kit's macro model holds a behavioral core with the same pins
set sram_scopes [lmap scope $sram_scopes {
  expr {[lrange $scope 0 end-1] in $sram_scopes ? [continue] : $scope}
}]

# Ten banks at four lanes, two more for each further lane
if {![regexp {localparam\s+int\s+LANES\s*=\s*(\d+)} [read_text $package_file] match lanes]} {
  stop "LANES not found in $package_file"
}
set expected_banks [expr {2 * $lanes + 2}]
if {[llength $sram_scopes] != $expected_banks} {
  stop "found [llength $sram_scopes] SRAM macros, expected $expected_banks"
}
if {[llength $gate_scopes] == 0} {
  stop "no clock-gate cell found"
}
puts "found $expected_banks SRAM macros and [llength $gate_scopes] clock-gate cells"

set dump_text ""
foreach scope [concat [list $top] $sram_scopes $gate_scopes] {
  append dump_text "    \$dumpvars(1, [reference $scope]);\n"
}
write_text [file join $out_dir reset_xcheck_scopes.svh] $dump_text

set watched {}
foreach name $top_signals {
  lappend watched [join [concat $top [list $name]] .]
}
foreach scope $sram_scopes {
  foreach name $sram_pins {
    lappend watched [join [concat $scope [list $name]] .]
  }
}
foreach scope $gate_scopes {
  foreach name $gate_pins {
    lappend watched [join [concat $scope [list $name]] .]
  }
}

# ============================================================================
# Check pass
# ============================================================================

if {[run [file join $out_dir compile.log] iverilog -g2012 -I [file normalize $out_dir] \
      -s reset_xcheck_tb -o [file join $out_dir xcheck.vvp] {*}$sources]} {
  stop "compile failed, see $out_dir/compile.log"
}
cd $out_dir
set failed [run run.log timeout 1800 vvp -n xcheck.vvp]
cd $here
if {$failed} {
  stop "simulation failed or timed out, see $out_dir/run.log"
}
if {![string match "*XCHECK STIMULUS COMPLETE*" [read_text [file join $out_dir run.log]]]} {
  stop "the stimulus did not complete, see $out_dir/run.log"
}

set handle [open [file join $out_dir xcheck.vcd]]
set watch_ids [dict create]
dict for {scope variables} [read_scopes $handle] {
  foreach variable $variables {
    lassign $variable name id
    set full [join [concat $scope [list $name]] .]
    if {$full in $watched} {
      dict lappend watch_ids $id $full
    }
  }
}
set dumped [concat {*}[dict values $watch_ids]]
foreach name $watched {
  if {$name ni $dumped} {
    close $handle
    stop "$name is not in the dump"
  }
}

# Any x or z from the start of the dump fails
set time 0
set first_unknown [dict create]
set toggles [dict create]
set changes 0
while {[gets $handle line] >= 0} {
  set mark [string index $line 0]
  if {$mark eq "#"} {
    set time [string range $line 1 end]
    continue
  }
  if {$mark eq "b" || $mark eq "r"} {
    lassign [split [string range $line 1 end] " "] value id
  } elseif {$mark in {0 1 x z X Z}} {
    set value $mark
    set id [string range $line 1 end]
  } else {
    continue
  }
  if {![dict exists $watch_ids $id]} {
    continue
  }
  incr changes
  foreach name [dict get $watch_ids $id] {
    dict incr toggles $name
  }
  if {[regexp {[xXzZ]} $value]} {
    foreach name [dict get $watch_ids $id] {
      if {![dict exists $first_unknown $name]} {
        dict set first_unknown $name $time
      }
    }
  }
}
close $handle

# ============================================================================
# Report
# ============================================================================

# The dump counts in the bench's precision of 1 ps
set report ""
append report "Signals watched      [llength $watched]\n"
append report "Value changes        $changes\n"
append report "SRAM macros          [llength $sram_scopes]\n"
append report "Clock-gate cells     [llength $gate_scopes]\n"
foreach name $top_signals {
  set full [join [concat $top [list $name]] .]
  append report [format "%-20s %s values\n" $name [expr {[dict exists $toggles $full] ? [dict get $toggles $full] : 0}]]
}
append report "Unknown signals      [dict size $first_unknown]\n"
dict for {name moment} $first_unknown {
  append report [format "  %-70s first unknown at %s ps\n" $name $moment]
}
write_text [file join $out_dir report.txt] $report
puts -nonewline $report

set unknown [dict size $first_unknown]
if {$fault} {
  if {$unknown > 0} {
    puts "RESET XCHECK FAULT DETECTED: the broken copy fails as it must"
    exit 0
  }
  puts "RESET XCHECK FAIL: the broken copy passed, so the check cannot see a missing reset"
  exit 1
}
if {$unknown > 0} {
  stop "$unknown signals unknown after reset"
}

# ============================================================================
# Late release at the core reset synchronizer
# ============================================================================

# A copy of the netlist in which the release of rst_n reaches the two flops
# of u_reset_sync 1.1 ns after every other flop. The bench releases rst_n
# 1.0 ns before a rising edge of clk, so that only those two flops see it
# one edge late.
set release_delay_ns 1.1
set text [read_text $elaborated]
set pattern {(always @\(posedge clk, negedge )rst_n(\)\s*if \(!)rst_n(\) \\u_reset_sync\.)}
set flops [regsub -all $pattern $text {\1\\u_reset_sync.rst_n_late \2\\u_reset_sync.rst_n_late \3} text]
if {$flops != 2} {
  stop "expected the two flops of u_reset_sync on rst_n, found $flops"
}
set declaration "wire \\u_reset_sync.rst_n_late ;\n  assign #$release_delay_ns \\u_reset_sync.rst_n_late  = rst_n;"
if {[regsub {\n  input rst_n;\n} $text "\n  input rst_n;\n  $declaration\n" text] != 1} {
  stop "no input rst_n in the netlist"
}
set late_netlist [file join $out_dir echo_canceller_late_release.v]
write_text $late_netlist "`timescale 1ns/1ps\n$text"
set late_sources [lmap source [concat [list $late_netlist] [lrange $sources 1 end]] {file normalize $source}]

if {[run [file join $out_dir late_compile.log] iverilog -g2012 -DRESET_XCHECK_LATE \
      -s reset_xcheck_tb -o [file join $out_dir late.vvp] {*}$late_sources]} {
  stop "late-release compile failed, see $out_dir/late_compile.log"
}
cd $out_dir
set failed [run late_run.log timeout 600 vvp -n late.vvp]
cd $here
set late_log [read_text [file join $out_dir late_run.log]]
foreach line [split $late_log \n] {
  if {[string match "late release*" $line] || [string match "LATE RELEASE ERROR*" $line]} {
    puts $line
    append report "$line\n"
  }
}
write_text [file join $out_dir report.txt] $report
if {$failed || ![string match "*LATE RELEASE PASS*" $late_log]} {
  stop "late release at u_reset_sync, see $out_dir/late_run.log"
}
puts "RESET XCHECK PASS"
exit 0
