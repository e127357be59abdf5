# ==============================================================================
# echo_canceller_func.sdc: hand-off constraints with planted faults
# ==============================================================================

# A port, a pin and a clock that the netlist does not have
create_clock -name clk -period 7.2330 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 5.9000 -clock [get_clocks {clk}] -max [get_ports {d_missing}]
set_false_path -hold -from [get_pins {u_missing/CLK}]
set_output_delay 0.8450 -clock [get_clocks {clk_missing}] -max [get_ports {q}]
