# Trial timing of one unit with OpenROAD
set top $::env(UNIT_TOP)

read_lef $::env(UNIT_TECH_LEF)
read_lef $::env(UNIT_CELL_LEF)
read_liberty $::env(UNIT_LIBERTY)
read_verilog $::env(UNIT_NETLIST)
link_design $top

# Core clock with the specification's uncertainty
create_clock -name clk_core -period 9.574 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_transition 0.3 [get_clocks clk_core]

# Unit ports, budgeted as register to register across the core
set data_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay 1.5 -clock clk_core $data_inputs
set_output_delay 1.5 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.02 [all_outputs]
set_false_path -from [get_ports rst_n]

# Buffer fanout before timing, because synthesis left flop outputs unbuffered
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_max_fanout 16 [current_design]
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq_1}
puts "timing: repairing fanout, slew and capacitance without placement"
repair_design
repair_timing -setup -setup_margin 0.0

report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_cell_usage
