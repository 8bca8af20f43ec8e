# LDPC decoder rough timing

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set output $::env(LDPC_BUILD)

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $output/cdr_ldpc_netlist.v
link_design cdr_ldpc
read_sdc tests/unit/ldpc/estimate.sdc

# place roughly so that wires and fanout buffers count
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 10 -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal3
estimate_parasitics -placement

# buffer high fanout, no timing repair
set_max_fanout 16 [current_design]
repair_design
estimate_parasitics -placement

puts "LDPC timing at 9.574 ns, worst path"
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {fanout}
puts "LDPC timing at 9.574 ns, worst register to register path"
report_checks -path_delay max -group_path_count 1 -digits 3 -to [all_registers -data_pins]
report_wns
report_tns

# Tighten the clock to 7.3 ns, 7.0 ns after uncertainty, and let sizing try to close it.
puts "LDPC timing at 7.3 ns after repair_timing"
create_clock -name clk_core -period 7.3 [get_ports clk]
repair_timing -setup
report_checks -path_delay max -group_path_count 1 -digits 3
report_wns
report_tns
