# CDR seek and quality-monitor chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells; the ceiling allows twice that for synthesis settings
cells = 62000

# corners of the specification: setup at slow, hold also at fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# static drop of 2% per rail at 1.25 times the peak workload's power is 1.6% at its own power
[limits]
ir_drop_pct = 1.6

# the drop and the targets hold at the slow corner
[power]
corner = "slow_1p08V_125C"

# signals on Metal1 to TopMetal1, TopMetal2 for power only
[routing]
top_layer = "TopMetal1"

# seal ring and fill are part of the chip
[decks]
density = true

# no crossing or asynchronous input is bounded more loosely than one core period
[timing]
max_delay_ns = 9.574

# core clock, 104.448 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 9.574
uncertainty_ns = [0.05, 0.3]

# ADC forwarded clock, 1.632 MHz
[[timing.clock]]
name = ["clk_adc"]
modes = ["func", "bist"]
period_ns = 612.745
uncertainty_ns = [0.05, 0.3]

# SPI clock, up to 10 MHz
[[timing.clock]]
name = ["clk_spi"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# scan shift, 25 MHz
[[timing.clock]]
name = ["clk_scan"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# uncertainty of every other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# ADC bus
[[timing.port]]
name = ["adc_data*", "adc_iq"]
modes = ["func", "bist"]
input_ns = [0.0, 275.0]

# SPI inputs
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

# SPI output
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 35.0]

# scan inputs
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]

# scan outputs
[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 20.0]

# board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# beacon search: 70,000 cycles at four lanes, scaling inversely with the lane count
[[goal]]
figure = "beacon_search_lane_cycles"
value = "bench_beacon_search_cycles * bench_correlator_lanes"
max = 280000

# die: the square outline is set at each RTL freeze from 56% utilization; later releases keep to
# the base with spare cells (a 1,894.08 um core inside the pad ring, bond pads and seal ring,
# 2,624.08 um on a side)
[[goal]]
figure = "die_area_um2"
max = 6885796

# power of the peak workload at the slow corner: with the clocks of holding registers gated, at least
# 8% below the 48.98 mW of the first outline's last release
[[goal]]
figure = "power_mw"
max = 45.0
