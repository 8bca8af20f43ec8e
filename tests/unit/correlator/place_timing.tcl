# Rough placed timing of the correlator with OpenROAD
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set_thread_count 4

# Read the kit views and the netlist
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $::env(LIBERTY)
read_verilog $::env(OUTPUT).v
link_design $::env(TOP)

# Constrain the core clock with the uncertainty of the plan
create_clock -name clk_core -period 9.574 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_input_delay 1.0 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.0 -clock clk_core [all_outputs]
set_load 0.01 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Place at half utilization
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
source $platform/setRC.tcl
estimate_parasitics -placement

# Buffer long and high-fanout nets, size for setup, then report
remove_buffers
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
