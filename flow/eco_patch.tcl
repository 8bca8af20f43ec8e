# Functional ECO on the released layout

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(STAGE_DIR)
set start_time [clock seconds]
set_thread_count $route_threads
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
source $::env(ECO_EDITS)

# Note the released cells
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}

# Open the routing for edits
remove_fillers
global_route -start_incremental

# Apply the edits
# Every net that loses or gains a pin is routed afresh, and a net left with no pin is deleted.
set touched {}
proc find_iterm {cell pin} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco_patch: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: no pin $cell/$pin"
    }
    return $iterm
}
proc note_net {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
set counts [dict create net 0 cell 0 connect 0 disconnect 0 remove 0]
foreach edit $eco_edits {
    set kind [lindex $edit 0]
    dict incr counts $kind
    switch $kind {
        net {
            odb::dbNet_create $block [lindex $edit 1]
        }
        cell {
            set master [$db findMaster [lindex $edit 2]]
            if {$master eq "NULL"} {
                error "eco_patch: no master [lindex $edit 2]"
            }
            odb::dbInst_create $block $master [lindex $edit 1]
        }
        connect {
            set net [$block findNet [lindex $edit 3]]
            if {$net eq "NULL"} {
                error "eco_patch: no net [lindex $edit 3]"
            }
            [find_iterm [lindex $edit 1] [lindex $edit 2]] connect $net
            note_net $net
        }
        disconnect {
            set iterm [find_iterm [lindex $edit 1] [lindex $edit 2]]
            note_net [$iterm getNet]
            $iterm disconnect
        }
        remove {
            set inst [$block findInst [lindex $edit 1]]
            if {$inst eq "NULL"} {
                error "eco_patch: no cell [lindex $edit 1] to remove"
            }
            foreach iterm [$inst getITerms] {
                note_net [$iterm getNet]
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "eco_patch: unknown edit $kind"
        }
    }
}
puts "eco_patch: edits applied, [dict get $counts cell] cells added, [dict get $counts remove] removed,\
    [dict get $counts net] nets created, [dict get $counts connect] pins connected"

# Delete nets left without pins
set deleted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr deleted
    }
}
puts "eco_patch: $deleted nets without pins deleted"

# Place each new cell at the centre of what it connects to
# Repeated passes let cells inside a cone follow the ones placed before them.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend new_cells $inst
    }
}
for {set pass 1} {$pass <= 8} {incr pass} {
    set placed 0
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [$neighbour isBlock]} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            incr placed
        }
    }
    if {$placed == [llength $new_cells]} {
        break
    }
}
puts "eco_patch: [llength $new_cells] new cells placed at their neighbours in $pass passes"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [dict get $released $name] ne [$inst getPlacementStatus]} {
        incr moved
    }
}
puts "eco_patch: new cells legalized, $moved released cells changed status"

# Route the touched nets again
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        note_net [$iterm getNet]
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
puts "eco_patch: $rerouted nets routed globally"

# Repair antennas on the new routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
detailed_route -bottom_routing_layer $detail_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit
puts "eco_patch: detailed route done"

# Fill rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing
set antenna_count [check_antennas -report_file $report_dir/antenna.txt]
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_dir/drc.rpt
set report [open $report_dir/drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco_patch: $antenna_count antenna violations, $wiring_faults wiring faults, $drc_count router DRC violations"

# Write the patched layout
set physical [concat $bond_pad_master $corner_master $pad_fillers $fill_cells]
write_verilog -remove_cells $physical $::env(STAGE_OUT).v
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# List the nets routed again
set output [open $report_dir/rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $output $name
}
close $output
puts "eco_patch: written in [expr {[clock seconds] - $start_time}] s"
