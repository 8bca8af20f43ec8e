# Timing ECO on the routed design

source flow/settings.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)
set start_time [clock seconds]
set_thread_count $route_threads

# Read every corner
foreach corner $eco_corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
}

# Read the sign-off modes
foreach {mode sdc} $eco_modes {
    read_sdc -mode $mode $sdc
}

# Pair each mode with every corner
set scenes {}
foreach {mode sdc} $eco_modes {
    foreach corner $eco_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
        lappend scenes ${mode}_$corner
    }
}
foreach {mode sdc} $eco_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $eco_modes 0]

source $::env(RC_SCRIPT)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use $eco_dont_use

# Find the board nets
# A port reaches its pad through the bond pad's own metal, so its net has no routed wire. Extraction takes such a net
# for open and prices it at about 1.6 pF, which slows the clock pads by over a nanosecond. Sign-off reads these nets
# with no wire, so they are left out of the parasitics here, and their pins are judged by sign-off alone.
set board_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend board_nets [$net getName]
    }
}

# Extract wires and read them into the timer
proc extract_wires {phase} {
    extract_parasitics -allow_connection_faults -ext_model_file $::env(RCX_RULES)
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getName] ni $::board_nets} {
            lappend nets [$net getName]
        }
    }
    set spef $::report_dir/$phase.spef
    write_spef -nets [get_nets $nets] $spef
    read_spef $spef
    file delete $spef
    puts "eco: [llength $nets] nets extracted $phase the ECO, [llength $::board_nets] board nets without wire"
}

# Judge timing and limits in every scene
# Returns the number of scenes that miss setup or hold plus the number of pins over a limit.
proc judge_scenes {phase} {
    set misses 0
    set report [open $::report_dir/${phase}_violations.txt w]
    foreach scene $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set ::slack($phase,setup,$scene) $setup
        set ::slack($phase,hold,$scene) $hold
        if {$setup < 0} {
            incr misses
        }
        if {$hold < 0} {
            incr misses
        }
        puts $report "== $scene: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
        foreach side {max min} {
            foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
                puts $report "$side [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]"
            }
        }
    }

    # Count pins over a limit off the board nets
    set ::electrical($phase) {}
    foreach scene $::scenes {
        set file $::report_dir/${phase}_limits_$scene.txt
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > $file
        set input [open $file]
        set kind ""
        foreach line [split [read $input] \n] {
            if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
                continue
            }
            if {![string match "*(VIOLATED)*" $line]} {
                continue
            }
            set pin [lindex $line 0]
            if {$kind eq "" || $pin eq ""} {
                error "eco: unread line in $file: $line"
            }
            set net [pin_net $pin]
            if {$net in $::board_nets} {
                continue
            }
            puts $report "$kind $scene $pin"
            if {"$kind $pin" ni $::electrical($phase)} {
                lappend ::electrical($phase) "$kind $pin"
            }
        }
        close $input
        file delete $file
    }
    close $report
    incr misses [llength $::electrical($phase)]
    set ::endpoints($phase) [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    puts "eco: $phase the ECO, [lindex $::endpoints($phase) 0] setup and [lindex $::endpoints($phase) 1] hold endpoints fail, [llength $::electrical($phase)] pins over a limit"
    return $misses
}

# Name the net of a port or an instance pin
proc pin_net {pin} {
    set bterm [$::block findBTerm $pin]
    if {$bterm ne "NULL"} {
        return [[$bterm getNet] getName]
    }
    set split [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# Check routing, antennas and wiring
proc check_routing {phase} {
    set ::antennas($phase) [check_antennas -report_file $::report_dir/antenna_$phase.txt]
    set ::wiring($phase) [check_wiring]
    detailed_route -check_only -output_drc $::report_dir/drc_$phase.rpt
    set report [open $::report_dir/drc_$phase.rpt]
    set ::drc($phase) [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "eco: $phase the ECO, $::drc($phase) router DRC violations, $::antennas($phase) antenna violations, $::wiring($phase) wiring faults"
}

# Judge the routed design
check_routing before
extract_wires before
set misses [judge_scenes before]

# Note every cell and the pins of every net
# The notes show afterwards which cells the repair added, resized, moved or removed, and which nets it rewired.
proc note_design {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

set added {}
set resized {}
set moved {}
set removed {}
set rewired {}
if {$misses == 0} {
    puts "eco: no scene misses setup or hold and no pin is over a limit, so the routed design is kept unchanged"
} else {
    puts "eco: [expr {$misses - [llength $electrical(before)]}] scene checks miss and [llength $electrical(before)] pins are over a limit, so the design is repaired"
    lassign [note_design] cells_before nets_before

    # Open the routing for edits
    remove_fillers
    global_route -start_incremental

    # Keep repair off the board nets
    foreach name $board_nets {
        [$block findNet $name] setDoNotTouch 1
    }

    # Repair slew, capacitance and fanout
    if {[llength $electrical(before)] > 0} {
        repair_design
        puts "eco: design rules repaired"
    }

    # Repair setup by sizing and buffering
    # Slack is read again here, because buffers for the design rules can cost setup where none was missed before.
    set setup_misses 0
    foreach scene $scenes {
        if {[worst_slack -max -scene $scene] < 0} {
            incr setup_misses
        }
    }
    if {$setup_misses > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence [join $eco_setup_moves ,]
        puts "eco: setup repaired"
    }

    # Repair hold
    # Only ends under the margin are padded. By default repair also pads ends that already meet it, which an ECO must not do.
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    puts "eco: hold repaired"

    # Pad the hold endpoints that repair left
    # Repair can leave a few endpoints short of hold. Each gets one delay cell in front of its pin, and the check is redone.
    for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
        set pins [dict create]
        foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            if {![$pin is_top_level_port]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
        if {[dict size $pins] == 0} {
            break
        }
        dict for {name pin} $pins {
            insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        }
        puts "eco: round $round, [dict size $pins] hold endpoints padded with $eco_hold_cell"
    }
    foreach name $board_nets {
        [$block findNet $name] setDoNotTouch 0
    }

    # Legalize the new and resized cells only
    # Cells that the repair left as they were are locked, so the legalizer moves only what the repair changed.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
            continue
        }
        if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "eco: [llength $locked] cells locked, the rest legalized"

    # Sort the changes
    lassign [note_design] cells_after nets_after
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend added [list $name [lindex $cell 0]]
            continue
        }
        set before [dict get $cells_before $name]
        if {[lindex $before 0] ne [lindex $cell 0]} {
            lappend resized [list $name [lindex $before 0] [lindex $cell 0]]
        } elseif {$before ne $cell} {
            lappend moved [list $name [lindex $cell 0]]
        }
    }
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend removed [list $name [lindex $cell 0]]
        }
    }

    # Find the nets whose pins changed or moved
    set changed_cells {}
    foreach entry [concat $added $resized $moved] {
        dict set changed_cells [lindex $entry 0] 1
    }
    dict for {name pins} $nets_after {
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$touched} {
            foreach pin $pins {
                if {[dict exists $changed_cells [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend rewired $name
        }
    }

    # Route the changed nets again
    # Their old wires no longer reach the pins, so they are removed and the nets are routed afresh.
    foreach name $rewired {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco: [llength $rewired] nets routed globally"
    detailed_route -bottom_routing_layer $detail_layer_min -top_routing_layer $signal_layer_max \
        -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit
    puts "eco: detailed route done"

    # Fill rows again
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts "eco: rows filled"
}

# Check the result and write it
# An unchanged design keeps the routed database as it was read, byte for byte. The three outputs are then
# dated the same second, so that make sees the stage and the files made from them as done.
set physical [concat $bond_pad_master $corner_master $pad_fillers $fill_cells]
write_verilog -remove_cells $physical $::env(STAGE_OUT).v
write_def $::env(STAGE_OUT).def
if {$misses == 0} {
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT).odb
    foreach name {drc antennas wiring} {
        set ${name}(after) [set ${name}(before)]
    }
} else {
    check_routing after
    write_db $::env(STAGE_OUT).odb
}
set written [clock seconds]
foreach extension {odb def v} {
    file mtime $::env(STAGE_OUT).$extension $written
}

# Judge the result
if {$misses == 0} {
    foreach key [array names slack before,*] {
        set slack(after,[string range $key 7 end]) $slack($key)
    }
    set electrical(after) $electrical(before)
    set endpoints(after) $endpoints(before)
} else {
    extract_wires after
    set left [judge_scenes after]
    if {$left > 0} {
        puts "eco: $left scene checks and pins still fail after the ECO"
    }
}

# Write the ECO report
proc count_by_master {entries column} {
    set counts [dict create]
    foreach entry $entries {
        dict incr counts [lindex $entry $column]
    }
    set words {}
    dict for {master count} $counts {
        lappend words "$count $master"
    }
    if {[llength $words] == 0} {
        return ""
    }
    return " ([join $words {, }])"
}

set report [open $report_dir/eco.rpt w]
puts $report "ECO of $::env(STAGE_IN)"
puts $report "Extraction with [file tail $::env(RCX_RULES)], one model for every corner; [llength $board_nets] board nets without wire"
puts $report ""
puts $report [format "%-18s %14s %14s %14s %14s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
    puts $report [format "%-18s %14.3f %14.3f %14.3f %14.3f" $scene \
        $slack(before,setup,$scene) $slack(after,setup,$scene) $slack(before,hold,$scene) $slack(after,hold,$scene)]
}
puts $report ""
puts $report "Failing endpoints, setup: [lindex $endpoints(before) 0] before, [lindex $endpoints(after) 0] after"
puts $report "Failing endpoints, hold: [lindex $endpoints(before) 1] before, [lindex $endpoints(after) 1] after"
puts $report "Pins over a slew, capacitance or fanout limit, off the board nets: [llength $electrical(before)] before, [llength $electrical(after)] after"
puts $report ""
if {$misses == 0} {
    puts $report "Changes: none, since nothing was violated"
} else {
    puts $report "Changes"
    puts $report "  cells added: [llength $added][count_by_master $added 1]"
    foreach entry $added {
        puts $report "    [lindex $entry 0] ([lindex $entry 1])"
    }
    puts $report "  cells resized: [llength $resized]"
    foreach entry $resized {
        puts $report "    [lindex $entry 0]: [lindex $entry 1] to [lindex $entry 2]"
    }
    puts $report "  cells moved: [llength $moved]"
    puts $report "  cells removed: [llength $removed][count_by_master $removed 1]"
    puts $report "  nets routed again: [llength $rewired]"
}
puts $report ""
puts $report [format "%-24s %8s %8s" check before after]
puts $report [format "%-24s %8d %8d" "router DRC violations" $drc(before) $drc(after)]
puts $report [format "%-24s %8d %8d" "antenna violations" $antennas(before) $antennas(after)]
puts $report [format "%-24s %8d %8d" "wiring faults" $wiring(before) $wiring(after)]
puts $report ""
puts $report "Run time: [expr {[clock seconds] - $start_time}] s"
close $report
puts "eco: report written, [llength $added] cells added, [llength $resized] resized, [llength $rewired] nets routed again"
