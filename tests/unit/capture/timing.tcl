# Capture trial timing with OpenSTA

read_liberty $::env(CAPTURE_LIBERTY)
read_verilog $::env(CAPTURE_NETLIST)
link_design cdr_capture

# Clocks
create_clock -name clk_core -period 9.574 [get_ports clk]
create_clock -name clk_adc -period 612.745 [get_ports adc_clk]
set_clock_groups -asynchronous -group clk_core -group clk_adc
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_transition 0.3 [all_clocks]

# ADC bus, launched on adc_clk
set adc_inputs [get_ports {adc_data[*] adc_iq}]
set_input_delay 275 -clock clk_adc $adc_inputs

# Core ports, budgeted as half a period on each side of the unit
set core_inputs [delete_from_list [all_inputs] [get_ports {clk adc_clk rst_n adc_rst_n adc_data[*] adc_iq}]]
set_input_delay 1.5 -clock clk_core $core_inputs
set_output_delay 1.5 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_false_path -from [get_ports {rst_n adc_rst_n}]

# Report
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {fanout cap slew}
report_worst_slack -max -digits 3
report_tns -digits 3
