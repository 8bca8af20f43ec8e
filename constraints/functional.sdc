# Functional clocks and interfaces

# Core clock
create_clock -name clk_core -period 9.574 [get_ports clk]

# ADC forwarded clock
create_clock -name clk_adc -period 612.745 [get_ports adc_clk]

# SPI clock
create_clock -name clk_spi -period 100.0 [get_ports spi_sck]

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

# ADC bus
set_input_delay -clock clk_adc -max 275.0 [get_ports {adc_data[*] adc_iq}]
set_input_delay -clock clk_adc -min 0.0 [get_ports {adc_data[*] adc_iq}]

# SPI data input
# The host changes spi_mosi at most 40 ns after the falling edge of SCK, and the chip samples it on the next rising edge.
set_input_delay -clock clk_spi -clock_fall -max 40.0 [get_ports spi_mosi]
set_input_delay -clock clk_spi -clock_fall -min 0.0 [get_ports spi_mosi]

# SPI chip select
# The host lowers spi_cs_n at least 100 ns before the first rising edge of SCK, so its budget counts from the rising edge.
set_input_delay -clock clk_spi -max 40.0 [get_ports spi_cs_n]
set_input_delay -clock clk_spi -min 0.0 [get_ports spi_cs_n]

# Chip select into the core
# spi_cs_n also feeds the core's two-flop synchronizer, which has no relation to SCK. A second launch on the
# falling edge of SCK with no board delay stands for the pin's own edge, so that the crossing's bound holds only
# the on-chip delay from the pad.
set_input_delay -clock clk_spi -clock_fall -max 0.0 -add_delay [get_ports spi_cs_n]
set_input_delay -clock clk_spi -clock_fall -min 0.0 -add_delay [get_ports spi_cs_n]
# The 40 ns budget against SCK applies to the SPI domain's flip-flops only, so it is taken off the path into the core.
set_false_path -rise_from [get_clocks clk_spi] -through [get_ports spi_cs_n] -to [get_clocks clk_core]
# The second launch stands only for the crossing, so it is taken off the SPI domain's flip-flops.
set_false_path -fall_from [get_clocks clk_spi] -through [get_ports spi_cs_n] -to [get_clocks clk_spi]
# Bound the pad-to-synchronizer delay by one core period.
set_max_delay 9.574 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
# The synchronizer decides the capture cycle, so no hold relation exists.
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# SPI output, sampled by the host on the rising edge of SCK
set_output_delay -clock clk_spi -max 35.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# Status outputs
# irq, bist_done and bist_fail are levels that the host reads with no clock of this chip, so each must settle within one core period.
set_output_delay -clock clk_core -max 0.0 [get_ports {irq bist_done bist_fail}]
set_output_delay -clock clk_core -min 0.0 [get_ports {irq bist_done bist_fail}]

# Scan ports outside scan mode
# Outside scan mode scan_in reaches only the scan data pins of the chain heads and scan_out carries the chain tails.
# Nothing drives or samples them then, so they are timed like the status pins.
set_input_delay -clock clk_core -max 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# ADC to core
# The ADC holding register is taken by the core on a synchronized toggle (qualified crossing); one core period bounds its skew.
set_max_delay 9.574 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
# The toggle synchronizer decides the capture cycle, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

# Core to ADC
# The core's ADC domain reset and control reach the ADC domain through its own synchronizer; one core period bounds them.
set_max_delay 9.574 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
# The ADC domain synchronizer decides the capture cycle, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# SPI to core
# Shift register words are taken by the core on synchronized strobes (qualified crossing); one core period bounds them.
set_max_delay 9.574 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# The core synchronizers decide the capture cycle, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Core to SPI
# Read data is held stable through the turnaround byte before the SPI domain shifts it out (qualified crossing); one core period bounds it.
set_max_delay 9.574 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# The data is stable for at least 800 ns around the SCK edges that take it, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
