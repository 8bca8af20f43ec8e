# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the pad behind a port
proc pad_of_port {block name} {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
            return [$iterm getInst]
        }
    }
    error "scan: no pad on port $name"
}

# Collect scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend flops $inst
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan: only $count scan flip-flops"
}

# Find falling-edge flip-flops
# A flip-flop on the falling edge leads its chain, so that the only half-cycle shift path is the one out of it.
set falling {}
foreach cell [all_registers -edge_triggered -fall_clock [all_clocks] -cells] {
    lappend falling [get_full_name $cell]
}
puts "scan: [llength $falling] falling-edge flip-flops: $falling"

# Find flip-flops that may not end a chain
# A flip-flop whose output feeds only the data pin of one other flip-flop may be a synchronizer stage, and scan_out must not load it.
proc feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    set flop_data 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
            incr flop_data
        }
    }
    expr {$loads == 1 && $flop_data == 1}
}

# Order flip-flops along a snake of horizontal stripes
set stripe [expr {round($scan_stripe_height * $dbu)}]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
}
set ordered {}
foreach entry [lsort -command {apply {{a b} {
    set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$by_row ? $by_row : [lindex $a 1] - [lindex $b 1]}
}}} $keyed] {
    lappend ordered [lindex $entry 2]
}

# Cut the snake into balanced chains
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    # Move falling-edge flip-flops to the head
    set head {}
    set rest {}
    foreach inst $members {
        if {[$inst getName] in $falling} {
            lappend head $inst
        } else {
            lappend rest $inst
        }
    }
    set members [concat $head $rest]

    # Move a possible synchronizer stage away from the tail
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= [llength $head]} {incr index -1} {
        if {![feeds_one_flop [lindex $members $index]]} break
    }
    if {$index < [llength $head]} {
        error "scan: chain $chain has no flip-flop that may end it"
    }
    if {$index != $last} {
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]
    }
    set chain_members($chain) $members
}

# Connect chains from scan_in to scan_out
set scan_out_gate_master sg13g2_and2_1
set scan_mode_net [[[pad_of_port $block scan_mode] findITerm p2c] getNet]
set chain_file [open $::env(STAGE_DIR)/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_pad [pad_of_port $block "scan_in\[$chain\]"]
    set source [[$in_pad findITerm p2c] getNet]
    foreach inst $chain_members($chain) {
        [$inst findITerm SCD] connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $source
        }
    }

    # Drive scan_out from the tail, dropping the tie that held it low
    set out_pin [[pad_of_port $block "scan_out\[$chain\]"] findITerm c2p]
    set old [$out_pin getNet]
    $out_pin disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    # Hold scan_out low outside scan mode
    # The interface guide has scan_out at 0 in operation, and a chain tail that toggles there drives its pad's
    # board load for nothing.
    set out_gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_master] "scan_out_gate$chain"]
    set tail_location [[lindex $chain_members($chain) end] getLocation]
    $out_gate setLocation [lindex $tail_location 0] [lindex $tail_location 1]
    $out_gate setPlacementStatus PLACED
    [$out_gate findITerm A] connect $source
    [$out_gate findITerm B] connect $scan_mode_net
    set gated_out [odb::dbNet_create $block "scan_out_gated$chain"]
    [$out_gate findITerm X] connect $gated_out
    $out_pin connect $gated_out
    puts "scan: chain $chain has [llength $chain_members($chain)] flip-flops, from [[lindex $chain_members($chain) 0] getName] to [[lindex $chain_members($chain) end] getName]"
    puts $chain_file "$chain [llength $chain_members($chain)] [join [lmap inst $chain_members($chain) {$inst getName}]]"
}
close $chain_file
