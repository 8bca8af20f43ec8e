# Core synthesis constraints of release 2.1

set_case_analysis 0 [get_ports scan_mode]
source constraints/release_2_1/functional.sdc

# Reset input
# rst_n is timed here as a plain input of the core clock. Synthesis keeps the multiplexer of every enable whose
# registers are reset over a path with an exception, so the bounds of the reset constraints apply to layout only.
set_input_delay -clock clk_core -max 0.0 [get_ports rst_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_n]

# Scan mode input
# scan_mode is held by case analysis, but synthesis gates no register whose reset an untimed input reaches, and
# scan_mode selects every reset bypass.
set_input_delay -clock clk_core 0.0 [get_ports scan_mode]

# Test mode input
set_max_delay 9.574 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# Pad inputs
# Core outputs drive the pads' core-side pins, not the board.
set_load 0.01 [all_outputs]

# Register clock gates
# The enable must arrive 7.8 ns after the clock edge at most. The gate's own setup comes from its Liberty, and
# this margin adds the gate-to-sink delay of 0.7 ns and 0.6 ns for on-chip variation.
set_clock_gating_check -setup 1.3
