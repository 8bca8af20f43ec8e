# LDPC decoder estimate constraints

create_clock -name clk_core -period 9.574 [get_ports clk]
set_clock_uncertainty 0.3 [get_clocks clk_core]

# memory and sequencer ports, with room for the hold cells at the RAM pins
set_input_delay 1.0 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.0 -clock clk_core [all_outputs]
set_load 0.005 [all_outputs]
