# SPI data input path

# Read one corner's views and the routed layout
foreach library $::env(MOSI_PATH_LIBERTY) { read_liberty $library }
foreach lef $::env(MOSI_PATH_LEF) { read_lef $lef }
read_def $::env(MOSI_PATH_DEF)

# Read the parasitics with the divider that the file declares
set divider [lindex [exec grep -m1 DIVIDER $::env(MOSI_PATH_PARASITICS)] 1]
sta::set_path_divider $divider
read_spef $::env(MOSI_PATH_PARASITICS)
sta::set_path_divider /

# Read the mode behind the built tree
set ::clock_tree_built 1
read_sdc $::env(MOSI_PATH_SDC)
set_propagated_clock [all_clocks]

# Report the setup and hold paths from the pin
puts "mosi path: setup"
report_checks -from [get_ports spi_mosi] -path_delay max -format full_clock_expanded -digits 3
puts "mosi path: hold"
report_checks -from [get_ports spi_mosi] -path_delay min -format full_clock_expanded -digits 3
puts "mosi path: done"
