# Synthesis of the chip

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

# Read libraries
set_thread_count $::env(THREADS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Bar pads, delay cells and test cells
# Pads are only instantiated, delay cells are left to hold repair, and scan flops and clock gates come from the RTL or the scan step.
foreach pattern $::env(SYNTH_DONT_USE) {
    set_dont_use $pattern
}

# Keep registers as written
# Registers keep their names and polarity so that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read design
# The core comes in as the netlist of its own synthesis, with its clock gates, so this run maps only the pad
# ring and the test clock muxes and joins them to the core.
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

# Keep pads and clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Build netlist
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/netlist.v
