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

# Buffer gated nets left without a tree
# The tree builder leaves a gate with few flip-flops driving them directly, and sign-off fails a clock net with no
# tree. The memory gates drive their SRAM alone and stay as they are.
set gated_net_buffer sg13g2_buf_4
set gated_buffered 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    set bare 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match "sg13g2_*df*" [get_property [get_cells -of_objects $load] ref_name]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [get_full_name $net] -buffer_cell $gated_net_buffer -buffer_name gated_tree -net_name gated_tree
        incr gated_buffered
    }
}
puts "cts: $gated_buffered gated nets without a tree get a buffer"

# Clock the SRAMs early
# Each SRAM has a clock gate of its own, which the tree balances with the flip-flops. SRAM inputs ask for over
# 1 ns of hold, and their reads are the longest paths, so each gate is moved up the tree by a few levels: the
# SRAM then samples earlier than the flip-flops that launch into it and launches its read data earlier.
set sram_lift_buffer sg13g2_buf_8
set sram_lift_weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
foreach gate $sram_clock_gates {
    set pin [get_pins $gate/CLK]
    set net [get_nets -of_objects $pin]
    for {set level 0} {$level < $sram_clock_lift} {incr level} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set buffer_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $buffer_input] != 1} break
        set net [get_nets -of_objects $buffer_input]
    }
    set old_net [get_nets -of_objects $pin]
    disconnect_pin [get_full_name $old_net] $pin
    connect_pin [get_full_name $net] $pin
    puts "cts: [get_full_name $pin] moved $level levels up to [get_full_name $net]"

    # Remove the tree buffers that now drive nothing
    while {[llength [get_pins -quiet -of_objects $old_net -filter "direction == input"]] == 0} {
        set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects $old_net -filter "direction == output"]]
        if {[llength $buffer] != 1 || ![get_property [get_lib_cells -of_objects $buffer] is_buffer]} break
        set input_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
        puts "cts: [get_full_name $buffer] drives nothing and is removed"
        delete_instance $buffer
        delete_net $old_net
        set old_net $input_net
    }

    # Strengthen the buffer that takes the gate
    # The tree builder sized it for its own branch alone, and a weak one slows every flip-flop below it.
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[llength $driver] == 1 && [lsearch -exact $sram_lift_weak_buffers [get_property $driver ref_name]] >= 0} {
        replace_cell $driver $sram_lift_buffer
        puts "cts: [get_full_name $driver] now $sram_lift_buffer"
    }
}

# Propagate clocks behind the tree
propagate_clocks
estimate_parasitics -placement
report_scenes cts

# Repair setup
repair_timing -setup -setup_margin $setup_margin
puts "cts: setup repaired"

# Delay scan_en at its root
# scan_en counts from the clock at the pin, so every SCE pin misses hold by about the tree's insertion delay.
# Delay cells behind the pad serve the whole scan_en tree at once, where hold repair would pad its leaves one by
# one. The falling-edge flip-flop captures half a shift cycle after launch, so its SCE pin moves ahead of them.
set scan_en_pin [get_pins $scan_en_pad/p2c]
set scan_en_root [get_full_name [get_nets -of_objects $scan_en_pin]]
foreach flop [get_cells $scan_en_half_cycle_flops] {
    set pin [get_pins [get_full_name $flop]/SCE]
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    connect_pin $scan_en_root $pin
}
proc scan_en_slack {delay} {
    set worst 1e9
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay $delay -through $::scan_en_pin -scenes $scene] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
proc delay_scan_en {} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $::scan_en_root] -filter "direction == input"] {
        if {[lsearch -exact $::scan_en_half_cycle_pins [get_full_name $pin]] < 0} {
            lappend loads $pin
        }
    }
    insert_buffer -buffer_cell $::scan_en_delay_cell -load_pins $loads -buffer_name scan_en_delay -net_name scan_en_delayed
    estimate_parasitics -placement
}
set scan_en_half_cycle_pins {}
foreach flop [get_cells $scan_en_half_cycle_flops] {
    lappend scan_en_half_cycle_pins [get_full_name $flop]/SCE
}
set setup_before [scan_en_slack max]
set hold_before [scan_en_slack min]
set delay_count 0
set setup_step 0.0
set hold_now $hold_before
set setup_now $setup_before
while {$hold_now < $hold_margin && $delay_count < $scan_en_delay_limit && $setup_now - $setup_step > $setup_margin} {
    delay_scan_en
    incr delay_count
    set setup_step [expr {max($setup_step, $setup_now - [scan_en_slack max])}]
    set hold_now [scan_en_slack min]
    set setup_now [scan_en_slack max]
}
puts [format "cts: %d delay cells behind the scan_en pad, hold slack %.3f to %.3f ns, setup slack %.3f to %.3f ns" \
    $delay_count $hold_before [scan_en_slack min] $setup_before [scan_en_slack max]]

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
