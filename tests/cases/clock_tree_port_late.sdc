# ==============================================================================
# clock_tree_port_late.sdc: constraints with the port registers clocked late
# ==============================================================================

# The project's constraints, then 0.35 ns on the last clock wire of every
# rx_, ref_ and out_ port register. Each of them then arrives after the
# clock tree check's port window.
source [file join [file dirname [info script]] ../../constraints/echo_canceller.sdc]

foreach cell [concat \
    [get_fanout -from [get_ports {rx_* ref_*}] -endpoints_only -flat -only_cells] \
    [get_fanin -to [get_ports {out_* ref_ready}] -startpoints_only -flat -only_cells]] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  if { [llength $pin] == 1 } {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $pin 0.35
  }
}
