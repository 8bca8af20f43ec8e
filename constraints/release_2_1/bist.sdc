# Memory BIST mode of release 2.1

# Select the functional clocks
# scan_mode is held low while BIST runs at speed on clk_core.
set_case_analysis 0 [get_ports scan_mode]

# Hold memory BIST on
# test_mode is held high for the whole BIST run, so its synchronizer and the test decode are static here.
set_case_analysis 1 [get_ports test_mode]

# Hold scan shift off
# scan_en is held low while BIST runs.
set_case_analysis 0 [get_ports scan_en]

source constraints/release_2_1/functional.sdc
source constraints/release_2_1/reset.sdc
