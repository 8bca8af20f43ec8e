# Clock insertion delay and skew report

# Read views and the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Plant a bare gated net for the check's own bad case
# One flip-flop below the first inferred gate is moved onto the gate's output.
if {[info exists ::env(PLANT_BARE_GATE)]} {
    set gate [lindex [get_cells -filter "ref_name == sg13g2_slgcp_1" {u_core.clockgate*}] 0]
    set gated_net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    set buffer [get_cells -of_objects [lindex [get_pins -of_objects $gated_net -filter "direction == input"] 0]]
    set leaf_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set flop_pin [lindex [get_pins -of_objects $leaf_net -filter "direction == input"] 0]
    disconnect_pin [get_full_name $leaf_net] $flop_pin
    connect_pin [get_full_name $gated_net] $flop_pin
    puts "planted: [get_full_name $flop_pin] on [get_full_name $gated_net]"
}

set report [open $::env(REPORT) w]
set passed 0
set failed 0

# Print to the log and the report
proc say {report text} {
    puts $text
    puts $report $text
}

# Find the largest fanout of a clock net
set largest 0
set largest_net ""
foreach net [sta::find_all_clk_nets] {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks > $largest} {
        set largest $sinks
        set largest_net [$net getName]
    }
}
set fanout_limit $::env(FANOUT_LIMIT)
if {$largest <= $fanout_limit} {
    say $report "PASS  clock tree built: largest clock net $largest_net drives $largest pins, at most $fanout_limit"
    incr passed
} else {
    say $report "FAIL  no clock tree: clock net $largest_net drives $largest pins, more than $fanout_limit"
    incr failed
}

# Clock insertion delay at a pin
# The rising edge at the pin is the active one of every flip-flop in this kit. Behind an inverter it comes from the
# clock's falling edge, whose time is read from the path's tag and taken off.
proc insertion {pin} {
    set delays ""
    foreach vertex [$pin vertices] {
        foreach min_max {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
            if {$path eq "NULL"} continue
            if {![regexp {^\S+ \S+ \^?(?:min|max) (\S+) ([\^v]) } [$path tag] match clock transition]} {
                error "clock tree: unreadable path tag at [get_full_name $pin]: [$path tag]"
            }
            set edge_time [lindex [[get_clocks $clock] waveform] [expr {$transition eq "v"}]]
            lappend delays [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        }
    }
    return $delays
}

# Collect clock pins of registers on port paths
set control_ports {rst_n scan_mode scan_en test_mode}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $control_ports} {
        lappend inputs $port
    }
}
set groups {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {![$pin is_top_level_port]} {
        dict lappend groups "registers after inputs" [$pin instance]
    }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {![$pin is_top_level_port]} {
        dict lappend groups "registers before outputs" [$pin instance]
    }
}
foreach inst [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
    dict lappend groups "SRAM clock pins" $inst
}
if {![dict exists $groups "SRAM clock pins"]} {
    say $report "FAIL  no SRAM found"
    incr failed
}

# Report insertion delay and skew by group and clock
foreach group [dict keys $groups] {
    set by_clock {}
    foreach inst [lsort -unique [dict get $groups $group]] {
        foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 0} continue
            set times [insertion $pin]
            if {$times eq ""} {
                say $report "FAIL  $group: no clock arrival at [get_full_name $pin]"
                incr failed
                continue
            }
            foreach clock $clocks {
                dict lappend by_clock [get_name $clock] [list [::tcl::mathfunc::min {*}$times] [::tcl::mathfunc::max {*}$times] [get_full_name $pin]]
            }
        }
    }
    if {[dict size $by_clock] == 0} {
        say $report "FAIL  $group: no clocked pins"
        incr failed
        continue
    }
    dict for {clock entries} $by_clock {
        set early [lsort -real -index 0 $entries]
        set late [lsort -real -index 1 $entries]
        set first [lindex $early 0]
        set last [lindex $late end]
        set skew [expr {[lindex $last 1] - [lindex $first 0]}]
        say $report [format "PASS  %s, %s, %d pins timed: insertion delay %.3f to %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
            $group $clock [llength $entries] [lindex $first 0] [lindex $last 1] $skew [lindex $first 2] [lindex $last 2]]
        incr passed
    }
}

# Report each gated group
# A group is the flip-flops and SRAMs behind one clock gate, traced through the buffers of its tree. Every
# gated net must drive buffers alone, since sign-off fails a clock net with no tree.
proc gated_sinks {net} {
    set sinks {}
    set bare 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lassign [gated_sinks [get_nets -of_objects $output]] more
                lappend sinks {*}$more
            }
        } else {
            lappend sinks $load
            if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
                set bare 1
            }
        }
    }
    return [list $sinks $bare]
}
set gate_count 0
set bare_gates {}
set worst_skew 0.0
set worst_gate ""
set group_lines {}
set distances {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    incr gate_count
    set gate_name [get_full_name $gate]
    lassign [gated_sinks [get_nets -of_objects [get_pins $gate_name/GCLK]]] sinks bare
    if {$bare} {
        lappend bare_gates $gate_name
    }
    set times {}
    foreach sink $sinks {
        lappend times {*}[insertion $sink]
    }
    if {$times eq ""} {
        say $report "FAIL  gated group $gate_name: no clock arrival at its [llength $sinks] sinks"
        incr failed
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
    set distance [expr {(abs($sum_x / [llength $sinks] - $gate_x) + abs($sum_y / [llength $sinks] - $gate_y)) / $dbu}]
    lappend distances $distance
    set early [::tcl::mathfunc::min {*}$times]
    set late [::tcl::mathfunc::max {*}$times]
    set gate_insertion [::tcl::mathfunc::max {*}[insertion [get_pins $gate_name/CLK]]]
    lappend group_lines [format "%-60s %3d sinks  gate %.3f ns  sinks %.3f to %.3f ns  skew %.3f ns  %.0f um from their centre" \
        $gate_name [llength $sinks] $gate_insertion $early $late [expr {$late - $early}] $distance]
    if {$late - $early > $worst_skew} {
        set worst_skew [expr {$late - $early}]
        set worst_gate $gate_name
    }
}
if {[llength $bare_gates] > 0} {
    say $report "FAIL  gated groups: [llength $bare_gates] gates drive flip-flops with no tree, such as [lindex $bare_gates 0]"
    incr failed
} else {
    say $report [format "PASS  gated groups: %d gates, each with a tree; worst skew in a group %.3f ns behind %s" \
        $gate_count $worst_skew $worst_gate]
    incr passed
}
set distances [lsort -real $distances]
say $report [format "INFO  gated groups: distance from gate to the centre of its sinks, median %.0f um, 90%% within %.0f um, largest %.0f um" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances [expr {int([llength $distances] * 0.9)}]] [lindex $distances end]]
puts $report "Gated groups"
foreach line $group_lines {
    puts $report "  $line"
}

say $report "$passed passed, $failed failed"
close $report
if {$failed > 0} {
    exit 1
}
