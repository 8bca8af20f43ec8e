# Synthesis of the patched core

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
# The kit's Liberty bars both latch gates, and only sg13g2_slgcp_1 is freed for clock gating below.
foreach pattern $::env(SYNTH_DONT_USE) {
    set_dont_use $pattern
}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read design
read_rtl -top cdr_seek_core {*}$::env(RTL_FILES)
link_design cdr_seek_core
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

# Keep the unit and memory gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Gate register clocks
# Banks of at least GATE_MIN_BITS registers that share an enable get gates of 16 registers or fewer. SIC_WORD's
# registers get none, as in release 2.1's netlist that the ECO rewires, where each of its bits had an enable of its
# own, so that the fresh netlist pairs with the ECO's gate for gate.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(GATE_MIN_BITS) -max_bits 16 -except $::env(GATE_EXCEPT)

# Build netlist
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/netlist.v
