# Trial timing of one host module at the slow corner

set top $::env(HOST_TOP)
set build $::env(HOST_BUILD)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

puts "timing: $top at the slow corner"
read_liberty $liberty
read_verilog $build/$top.v
link_design $top

# Clock the SPI domain at 10 MHz and the rest at the core period
if {$top eq "cdr_spi"} {
  create_clock -name clk_spi -period 100.0 [get_ports spi_sck]
  set clock clk_spi
  set_input_delay 40.0 -clock clk_spi -clock_fall [get_ports spi_mosi]
  set_output_delay 35.0 -clock clk_spi [get_ports spi_miso]
  set_input_delay 0.0 -clock clk_spi [get_ports {acknowledge_toggle read_word*}]
  set_false_path -hold -from [get_ports {acknowledge_toggle read_word*}]
  set_output_delay 0.0 -clock clk_spi [get_ports {request_*}]
} else {
  set period 9.574
  if {[info exists ::env(HOST_CORE_PERIOD)]} {
    set period $::env(HOST_CORE_PERIOD)
  }
  create_clock -name clk_core -period $period [get_ports clk]
  set clock clk_core
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set_input_delay 1.9 -clock clk_core $inputs
  set_output_delay 1.9 -clock clk_core [all_outputs]
}
set_clock_uncertainty -setup 0.3 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
set_load 0.01 [all_outputs]

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
