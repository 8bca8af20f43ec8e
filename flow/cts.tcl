# Clock tree and timing repair

source flow/scenes.tcl
set report_dir $::env(STAGE_DIR)

# Bar cells that the tree and repair must not add
# Delay cells are free from here on for hold repair, latches stay barred.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_antennanp}

# Build clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none
report_cts -out_file $report_dir/cts.txt
puts "cts: trees built"

# Propagate clocks behind the tree
propagate_clocks
estimate_parasitics -placement
report_scenes cts

# Repair setup
repair_timing -setup -setup_margin $setup_margin
puts "cts: setup repaired"

# Repair hold at both corners and in scan shift
# SRAM inputs ask over 1 ns of hold at the slow corner, and shift paths between the domains' trees only show in the scan_shift scenes.
repair_timing -hold -hold_margin $hold_margin
puts "cts: hold repaired"

# Legalize
detailed_placement
check_placement -verbose
global_connect
puts "cts: cells legal"

# Report timing behind the tree
estimate_parasitics -placement
report_scenes cts
report_clock_skew > $report_dir/skew.txt
report_clock_latency > $report_dir/latency.txt
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} > $report_dir/setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} > $report_dir/hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_design_area

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
