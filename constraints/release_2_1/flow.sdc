# Layout flow constraints of release 2.1

# Select the functional clocks
# The flow times the functional clocks. Shift paths are timed on them too, because scan_en stays free below.
set_case_analysis 0 [get_ports scan_mode]

source constraints/release_2_1/functional.sdc
source constraints/release_2_1/reset.sdc

# Scan enable
# scan_en is left free here, so that shift paths are timed and get hold repair, but it is timed only by the
# scan_shift constraints, against its own budget on the scan clock. Against the core clock, the delay cells that
# its hold needs behind the pad would not fit.

# Scan inputs
# Stitched chains start at scan_in, timed here like scan_en.
set_input_delay -clock clk_core -max 3.83 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]

# Shift paths between the ADC and SPI domains
# Chains are stitched by location, so shift paths run between all three functional domains while scan_en is free.
# No functional logic joins the ADC and SPI domains, so these two bounds cover shift paths only.
set_max_delay 9.574 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_spi]
# Shift paths are timed for hold on clk_scan in the scan_shift mode.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_spi]
# Shift paths from the SPI domain into the ADC domain, bounded as above.
set_max_delay 9.574 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_adc]
# Shift paths are timed for hold on clk_scan in the scan_shift mode.
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_adc]

# Test mode input
# test_mode is synchronized before use, so it is bounded like a crossing in the flow.
set_max_delay 9.574 -ignore_clock_latency -from [get_ports test_mode]
# Its synchronizer decides the capture cycle, so no hold relation exists.
set_false_path -hold -from [get_ports test_mode]
