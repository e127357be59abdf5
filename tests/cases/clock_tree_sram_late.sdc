# ==============================================================================
# clock_tree_sram_late.sdc: constraints with the SRAM clocks at the mean
# ==============================================================================

# The project's constraints, then 1.0 ns on the last clock wire of every SRAM
# clock pin. The pins then arrive with the flop mean, so their lead is far
# below the clock tree check's window while the insertion delay stays within
# the cap.
source [file join [file dirname [info script]] ../../constraints/echo_canceller.sdc]

foreach pin [get_pins *u_sram/*_CLK] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $pin 1.0
}
