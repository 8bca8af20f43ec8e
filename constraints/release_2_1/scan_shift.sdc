# Scan shift mode of release 2.1

# Put every flip-flop on the scan clock
# scan_mode is held high for the whole scan session, so the three test clock muxes pass scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# Hold memory BIST off
# test_mode is held low during scan.
set_case_analysis 0 [get_ports test_mode]

# Hold reset inactive
# The tester holds rst_n high in scan mode, where the reset synchronizers are bypassed and rst_n reaches every flip-flop directly.
set_case_analysis 1 [get_ports rst_n]

# Scan clock
create_clock -name clk_scan -period 40.0 [get_ports scan_clk]

# Clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board load on every output
set_load 10.0 [all_outputs]

# Board drivers on every input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Scan inputs and enable
set_input_delay -clock clk_scan -max 16.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk_scan -min 0.0 [get_ports {scan_in[*] scan_en}]

# Scan outputs
set_output_delay -clock clk_scan -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_scan -min 0.0 [get_ports {scan_out[*]}]

# Functional inputs driven by the tester
set_input_delay -clock clk_scan -max 16.0 [get_ports {adc_data[*] adc_iq spi_mosi spi_cs_n}]
set_input_delay -clock clk_scan -min 0.0 [get_ports {adc_data[*] adc_iq spi_mosi spi_cs_n}]

# Functional outputs strobed by the tester
# They carry no scan data, so the tester strobes them at the end of the shift cycle. spi_miso comes from the one
# falling-edge flip-flop and so has only half the cycle, less than the 20 ns budget of the scan outputs leaves.
set_output_delay -clock clk_scan -max 0.0 [get_ports {spi_miso irq bist_done bist_fail}]
set_output_delay -clock clk_scan -min 0.0 [get_ports {spi_miso irq bist_done bist_fail}]
