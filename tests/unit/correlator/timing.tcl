# Rough correlator timing with OpenSTA
read_liberty $::env(LIBERTY)
read_verilog $::env(OUTPUT).v
link_design $::env(TOP)

# Constrain the core clock with the uncertainty of the plan
create_clock -name clk_core -period 9.574 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_input_delay 1.0 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.0 -clock clk_core [all_outputs]
set_load 0.01 [all_outputs]

# Report the worst path and the slack
report_checks -path_delay max -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
