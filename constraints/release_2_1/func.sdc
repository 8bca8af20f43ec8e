# Functional mode of release 2.1

# Select the functional clocks
# scan_mode is a static pin held low in normal operation, so the three test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# Hold memory BIST off
# test_mode is a static pin held low in normal operation; the bist mode covers its high state.
set_case_analysis 0 [get_ports test_mode]

# Hold scan shift off
# scan_en is held low by the tester outside scan shift, which the scan_shift mode covers.
set_case_analysis 0 [get_ports scan_en]

source constraints/release_2_1/functional.sdc
source constraints/release_2_1/reset.sdc
