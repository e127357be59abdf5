# ==============================================================================
# echo_canceller.sdc: clocks, ports and exceptions for every mode
# ==============================================================================

# SIGNOFF_MODE names the mode, func when it is unset. The flow and
# sign-off time the same four modes.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture bist}} {
    error "echo_canceller.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period  7.233
set shift_period 40.0
set tck_period   50.0
set clk_period   [expr {$mode eq "shift" ? $shift_period : $core_period}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode settings
# ------------------------------------------------------------------------------

switch $mode {
    func {
        # Functional mode holds the scan and test controls low
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift mode selects the scan inputs and opens every clock gate
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture mode bypasses the reset synchronizer at the functional period
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    bist {
        # BIST mode runs from functional settings with the scan controls low
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        # A run holds every bank's BIST enables high, from the bank's own
        # bist_mode register. The macro's Liberty gives these pins no arcs, so
        # this records the state of the mode and removes no timed path.
        set_case_analysis 1 [get_pins {*u_sram/A_BIST_EN *u_sram/B_BIST_EN}]
    }
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set north_inputs  [get_ports {ref_valid ref_type ref_channel* ref_i* ref_q*}]
set north_outputs [get_ports ref_ready]
set west_inputs   [get_ports rx_*]
set east_outputs  [get_ports out_*]
set tap_inputs    [get_ports {tms tdi}]
set tap_outputs   [get_ports {tdo tdo_en}]
set scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set tap_scan_in   [get_ports {scan_in[8]}]
set tap_scan_out  [get_ports {scan_out[8]}]
set async_inputs  [get_ports {rst_n trst_n}]
set clock_inputs  [get_ports {clk tck}]

set all_signal_inputs  [concat $north_inputs $west_inputs $tap_inputs $scan_inputs $tap_scan_in $async_inputs $clock_inputs]
set all_signal_outputs [concat $north_outputs $east_outputs $tap_outputs $scan_outputs $tap_scan_out]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $all_signal_inputs
set_load 0.020 $all_signal_outputs
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Neighbour clock offset
# ------------------------------------------------------------------------------

# The chip clocks its port registers 3.0 ns after the clk pin at the slow
# corner, while port budgets count from this block's own mean arrival. The
# shortfall of the mean against 3.0 ns is added to input maxima and taken from
# output minima. At the other corners the chip's tree is taken to scale like a
# chain of sg13g2_buf_8 (0.65 of its slow delay at typical, 0.44 at fast), so
# that fast-corner hold is not charged with the slow corner's offset.
#
# Before the tree, and in an early run, clocks are ideal: at_mean_arrival
# gives plain -clock delays and the mean reads 0, so the planned 2.6 ns
# (scaled alike) stands in, which puts 0.4 ns on the inputs at the slow
# corner. After the tree this file is sourced again with ::clock_tree_built
# set to 1. The delays then count from the register nearest the measured mean
# (a -reference_pin) and the offset follows the measured mean. A session with
# several corners takes the largest offset, since one port delay serves all.
source /opt/signoff/sdc.tcl

set neighbour_arrival 3.0
set planned_mean      2.6
set corner_scale      {slow 1.0 typical 0.65 fast 0.44}

set scenes {{}}
if {[info commands ::sta::scenes] ne ""} {
    set scenes [::sta::scenes]
}
set neighbour_offset 0.0
foreach scene $scenes {
    if {[llength $scenes] == 1 && [info exists ::env(SIGNOFF_ROLE)]} {
        set role $::env(SIGNOFF_ROLE)
    } elseif {[regexp -nocase {fast|ff|min} $scene]} {
        set role fast
    } elseif {[regexp -nocase {typ|tt|nom} $scene]} {
        set role typical
    } else {
        set role slow
    }
    set scale [dict get $corner_scale $role]
    if {[llength $scenes] == 1} {
        set mean [mean_clock_arrival clk]
    } else {
        set mean [mean_clock_arrival clk $scene]
    }
    if {$mean == 0.0} {
        set mean [expr {$planned_mean * $scale}]
    }
    set neighbour_offset [expr {max($neighbour_offset, $neighbour_arrival * $scale - $mean)}]
}

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------

set clk_reference [at_mean_arrival clk]

# West
set_input_delay  {*}$clk_reference -max [expr {2.9 + $neighbour_offset}] $west_inputs
set_input_delay  {*}$clk_reference -min 0.0 $west_inputs

# North
set_input_delay  {*}$clk_reference -max [expr {3.6 + $neighbour_offset}] $north_inputs
set_input_delay  {*}$clk_reference -min 0.0 $north_inputs
set_output_delay {*}$clk_reference -max 3.6 $north_outputs
set_output_delay {*}$clk_reference -min [expr {0.0 - $neighbour_offset}] $north_outputs

# East
set_output_delay {*}$clk_reference -max 3.3 $east_outputs
set_output_delay {*}$clk_reference -min [expr {0.0 - $neighbour_offset}] $east_outputs

# Scan chains 0 to 7, scan enable and test mode
set scan_share 0.4
set_input_delay  {*}$clk_reference -max [expr {$scan_share * $clk_period}] $scan_inputs
set_input_delay  {*}$clk_reference -min 0.0 $scan_inputs
set_output_delay {*}$clk_reference -max [expr {$scan_share * $clk_period}] $scan_outputs
set_output_delay {*}$clk_reference -min 0.0 $scan_outputs

# ------------------------------------------------------------------------------
# tck interfaces
# ------------------------------------------------------------------------------

set tck_reference [at_mean_arrival tck]
set tap_share     0.4

# TAP, with tdo and tdo_en launched on the falling edge
set_input_delay  {*}$tck_reference -max [expr {$tap_share * $tck_period}] $tap_inputs
set_input_delay  {*}$tck_reference -min 0.0 $tap_inputs
set_output_delay {*}$tck_reference -max [expr {$tap_share * $tck_period}] $tap_outputs
set_output_delay {*}$tck_reference -min 0.0 $tap_outputs

# Scan chain 8
set_input_delay  {*}$tck_reference -max [expr {$tap_share * $tck_period}] $tap_scan_in
set_input_delay  {*}$tck_reference -min 0.0 $tap_scan_in
set_output_delay {*}$tck_reference -max [expr {$tap_share * $tck_period}] $tap_scan_out
set_output_delay {*}$tck_reference -min 0.0 $tap_scan_out

# ------------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through the two-flop reset
# synchronizer, or in test mode straight to the registers while the tester
# holds clk. Bound its spread to one core period and drop its hold and
# removal checks, which no clock edge defines.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP asynchronously. IEEE 1149.1 asks for tms high while it
# is released, so the controller stays in Test-Logic-Reset. Bound it to half a
# tck period, before the next falling edge, and drop its hold and removal.
set_max_delay -ignore_clock_latency [expr {$tck_period / 2}] -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# The MBIST request and acknowledge cross through two-flop synchronizers, and
# the inject bit and the run status stay static while the synchronized
# handshake qualifies them. Bound each crossing to one core period and drop hold, which
# no common edge defines.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
