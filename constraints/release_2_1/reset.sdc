# Reset input constraints of release 2.1

# Reset into the SPI domain
# SCK stops while spi_cs_n is high, so no synchronizer can release the SPI domain's reset, and rst_n reaches its
# flip-flops directly as a crossing of its own.
set_max_delay 9.574 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_spi]
# The SPI domain leaves reset with spi_cs_n at least 100 ns before the first SCK edge, so no hold relation exists.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk_spi]

# Reset input
# rst_n asserts asynchronously and is released through a synchronizer in the core and ADC domains, so it is bounded like a crossing.
set_max_delay 9.574 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers take the release, so no hold relation exists with any clock.
set_false_path -hold -from [get_ports rst_n]
