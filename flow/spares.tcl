# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set pitch [expr {round($spare_pitch * $dbu)}]
set clearance [expr {round($spare_clearance * $dbu)}]

# Collect macro boxes
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Test a point against the core edge and the cleared macro boxes
# The clearance covers the halos, the pin-edge bands and half a cluster, so a cluster never sits on a macro's pin-edge rows or in a channel's mouth.
proc spare_blocked {x y} {
    upvar #0 macro_boxes boxes clearance clear core_x0 x0 core_y0 y0 core_x1 x1 core_y1 y1
    if {$x < $x0 + $clear || $x > $x1 - $clear || $y < $y0 + $clear || $y > $y1 - $clear} {
        return 1
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - $clear && $x < $bx1 + $clear && $y > $by0 - $clear && $y < $by1 + $clear} {
            return 1
        }
    }
    return 0
}

# Lay a grid over the core
set columns [expr {max(1, round(double($core_x1 - $core_x0) / $pitch))}]
set rows [expr {max(1, round(double($core_y1 - $core_y0) / $pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]
set reach_step [expr {max($step_x, $step_y)}]
puts [format "spares: grid of %d by %d points at %.1f by %.1f um" $columns $rows [expr {$step_x / double($dbu)}] [expr {$step_y / double($dbu)}]]

# Move grid points off macros
# A point on a macro goes to the nearest free edge of that macro's cleared box, or is dropped if that lies more than half a pitch away.
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column * 2 + 1) * $step_x / 2}]
        set y [expr {$core_y0 + ($row * 2 + 1) * $step_y / 2}]
        if {![spare_blocked $x $y]} {
            lappend points [list $x $y $spare_width]
            continue
        }
        set best {}
        set best_distance [expr {$reach_step / 2}]
        foreach box $macro_boxes {
            lassign $box bx0 by0 bx1 by1
            if {!($x > $bx0 - $clearance && $x < $bx1 + $clearance && $y > $by0 - $clearance && $y < $by1 + $clearance)} {
                continue
            }
            foreach candidate [list [list [expr {$bx0 - $clearance - 1}] $y] [list [expr {$bx1 + $clearance + 1}] $y] \
                                   [list $x [expr {$by0 - $clearance - 1}]] [list $x [expr {$by1 + $clearance + 1}]]] {
                lassign $candidate cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance <= $best_distance && ![spare_blocked $cx $cy]} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best ne {}} {
            lappend points [concat $best $spare_width]
        }
    }
}

# Drop points that moved next to another
set kept {}
foreach point $points {
    lassign $point x y
    set near 0
    foreach other $kept {
        lassign $other ox oy
        if {abs($ox - $x) + abs($oy - $y) < $reach_step / 2} {
            set near 1
        }
    }
    if {!$near} {
        lappend kept $point
    }
}
set points $kept

# Add clusters in long channels
# A channel between two macros holds cells that no grid point reaches, so each one longer than half a pitch gets clusters along its middle.
set channel [expr {round(($macro_channel + 1.0) * $dbu)}]
set channel_clusters 0
foreach first $macro_boxes {
    foreach second $macro_boxes {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set span {}
        if {$bx0 > $ax1 && $bx0 - $ax1 <= $channel && $by0 < $ay1 && $by1 > $ay0} {
            set low [expr {max($ay0, $by0)}]
            set high [expr {min($ay1, $by1)}]
            set span [list vertical [expr {($ax1 + $bx0) / 2}] $low $high]
        }
        if {$by0 > $ay1 && $by0 - $ay1 <= $channel && $bx0 < $ax1 && $bx1 > $ax0} {
            set low [expr {max($ax0, $bx0)}]
            set high [expr {min($ax1, $bx1)}]
            set span [list horizontal [expr {($ay1 + $by0) / 2}] $low $high]
        }
        if {$span eq {}} continue
        lassign $span direction middle low high
        if {2 * ($high - $low) <= $pitch} continue
        set count [expr {max(1, ($high - $low) / $pitch)}]
        for {set index 0} {$index < $count} {incr index} {
            set along [expr {$low + ($index * 2 + 1) * ($high - $low) / ($count * 2)}]
            if {$direction eq "vertical"} {
                lappend points [list $middle $along $spare_channel_width]
            } else {
                lappend points [list $along $middle $spare_channel_width]
            }
            incr channel_clusters
        }
    }
}
puts "spares: [llength $points] clusters, $channel_clusters of them in channels"
if {[llength $points] != $spare_clusters} {
    error "spares: [llength $points] clusters where $spare_clusters are planned"
}

# Count tied pins of one cluster
set logic_masters [concat $spare_gates $spare_flops]
set low_pins 0
set high_pins 0
foreach name $logic_masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} continue
        if {[$mterm getName] in $spare_high_pins} {
            incr high_pins
        } else {
            incr low_pins
        }
    }
}
set tie_masters {}
for {set index 0} {$index < max(1, ($high_pins + $spare_tie_fanout - 1) / $spare_tie_fanout)} {incr index} {
    lappend tie_masters $spare_tie_high
}
for {set index 0} {$index < max(1, ($low_pins + $spare_tie_fanout - 1) / $spare_tie_fanout)} {incr index} {
    lappend tie_masters $spare_tie_low
}
puts "spares: each cluster ties $low_pins pins low and $high_pins high through [llength $tie_masters] tie cells"

# Find the ungated core clock
lassign [split $spare_clock_pin /] clock_inst clock_pin
set clock_net [[[$block findInst $clock_inst] findITerm $clock_pin] getNet]
puts "spares: flip-flop clocks join [$clock_net getName]"

# Create the clusters
# Cells are set in rows around the point and legalized later. Gates and tie cells are kept from repair, and their
# tie nets with them. The flip-flops stay free, because the tree builder must reconnect their clock pins.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_area 0
set spare_count 0
set cluster 0
foreach point $points {
    lassign $point x y width
    set width [expr {round($width * $dbu)}]
    set masters [concat $tie_masters $spare_flops $spare_gates $spare_diodes]

    # Pack rows
    set placed {}
    set cursor 0
    set line 0
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        if {$cursor > 0 && $cursor + [$master getWidth] > $width} {
            set cursor 0
            incr line
        }
        lappend placed [list $name $cursor $line]
        set cursor [expr {$cursor + [$master getWidth]}]
    }
    set left [expr {$x - $width / 2}]
    set bottom [expr {$y - ($line + 1) * $row_height / 2}]
    set left [expr {$core_x0 + (($left - $core_x0) / $site_width) * $site_width}]
    set bottom [expr {$core_y0 + (($bottom - $core_y0) / $row_height) * $row_height}]

    # Create cells
    set cells {}
    set serial 0
    foreach entry $placed {
        lassign $entry name offset line
        set master [[ord::get_db] findMaster $name]
        set inst [odb::dbInst_create $block $master [format "spare_%02d_%s_%d" $cluster [string range $name 7 end] $serial]]
        $inst setLocation [expr {$left + $offset}] [expr {$bottom + $line * $row_height}]
        $inst setPlacementStatus PLACED
        lappend cells $inst
        incr serial
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }

    # Connect tie cells
    # Verilog keeps cells and nets in one scope, so a tie net takes its cell's name with a suffix.
    set ties(low) {}
    set ties(high) {}
    set tie_nets {}
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {$name ne $spare_tie_high && $name ne $spare_tie_low} continue
        set kind [expr {$name eq $spare_tie_high ? "high" : "low"}]
        set net [odb::dbNet_create $block "[$inst getName]_out"]
        [$inst findITerm [expr {$kind eq "high" ? "L_HI" : "L_LO"}]] connect $net
        lappend ties($kind) [list $net 0]
        lappend tie_nets $net
    }

    # Tie inputs and clock the flip-flops
    foreach inst $cells {
        if {[[$inst getMaster] getName] ni $logic_masters} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            set kind [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
            set index 0
            while {[lindex $ties($kind) $index 1] >= $spare_tie_fanout} {
                incr index
            }
            lassign [lindex $ties($kind) $index] net loads
            $iterm connect $net
            lset ties($kind) $index 1 [expr {$loads + 1}]
        }
    }

    # Keep gates, diodes, tie cells and tie nets from repair
    foreach inst $cells {
        if {[[$inst getMaster] getName] ni $spare_flops} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    incr cluster
}
global_connect
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_count $cluster [expr {$spare_area / double($dbu * $dbu)}]]
