# Floorplan

source flow/load.tcl

# Read netlist
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $flow_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Size die and core
set ring_depth [expr {$seal_ring_offset + $bond_pad_size + $pad_length + $ring_channel}]
set die_side [expr {$core_side + 2 * $ring_depth}]

# Place the core on the site and row grid
# The core starts on the grid line at or below the ring depth, so that it holds the whole core side in sites
# and the nearest whole number of rows.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_x0 [expr {floor($ring_depth / $site_width + 1e-9) * $site_width}]
set core_y0 [expr {floor($ring_depth / $row_height + 1e-9) * $row_height}]
set core_x1 [expr {$core_x0 + round($core_side / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + round($core_side / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Take the core as snapped to rows and sites
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: die %.2f um square, core (%.2f %.2f) to (%.2f %.2f)" $die_side $core_x0 $core_y0 $core_x1 $core_y1]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Connect supplies
# The pad ring joins its supply pins by abutment, so the nets must exist before the pads are placed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make pad rows
make_fake_io_site -name pad_site -width 1 -height $pad_length
make_fake_io_site -name corner_site -width $pad_length -height $pad_length
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset [expr {$seal_ring_offset + $bond_pad_size}]

# Find signal pads by their ports
foreach port [$block getBTerms] {
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            set pad_of_port([$port getName]) [$iterm getInst]
        }
    }
}

# Find supply pads by master and side
# Pad names start with u_pad_ and the side, spelled out or by its first letter.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    foreach kind [array names supply_master] {
        if {$master eq $supply_master($kind) && [regexp {^u_pad_([nsew])[a-z]*_} [$inst getName] -> letter]} {
            set side [dict get {n north s south e east w west} $letter]
            lappend supply_pads($side,$kind) $inst
        }
    }
}

# Place pads side by side
set row_start [expr {$seal_ring_offset + $bond_pad_size + $pad_length}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
    set names $pad_order($side)
    set count [llength $names]
    set used(VDD) 0
    set used(VSS) 0
    set used(IOVDD) 0
    set used(IOVSS) 0
    for {set slot 0} {$slot < $count} {incr slot} {
        set entry [lindex $names $slot]
        if {[info exists pad_fractions($side)]} {
            set fraction [lindex $pad_fractions($side) $slot]
        } else {
            set fraction [expr {($slot + 0.5) / $count}]
        }
        if {[info exists supply_master($entry)]} {
            set index $used($entry)
            incr used($entry)
            if {[info exists supply_pads($side,$entry)] && $index < [llength $supply_pads($side,$entry)]} {
                set inst [lindex $supply_pads($side,$entry) $index]
            } else {
                set master [[ord::get_db] findMaster $supply_master($entry)]
                set inst [odb::dbInst_create $block $master "u_pad_[string index $side 0]_[string tolower $entry]$index"]
            }
        } elseif {[info exists pad_of_port($entry)]} {
            set inst $pad_of_port($entry)
        } else {
            error "floorplan: no pad for $entry on the $side side"
        }
        set pad_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set location [expr {$row_start + $fraction * $row_length - $pad_width / 2}]
        place_pad -row $row -location $location [$inst getName]
    }
}

# Fill pad ring
place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad_master u_pad_* -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows

# Put ports on bond pads
set pad_pins {}
foreach name [array names pad_of_port] {
    lappend pad_pins "[$pad_of_port($name) getName]/pad"
}
place_io_terminals $pad_pins

# Find macros
proc macro_named {block name} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro of $name"
}

# Place one macro by its lower-left corner
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %-32s %-4s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

# Place capture banks along the south edge
# The row is centred and faces north, so the FFT and the correlator lanes sit above it between the two pairs.
set banks [lmap name $capture_banks {macro_named $block $name}]
set bank_row 0.0
foreach bank $banks {
    set bank_row [expr {$bank_row + [macro_width $bank]}]
}
set bank_row [expr {$bank_row + ([llength $banks] - 1) * $macro_channel}]
set x [expr {$core_x0 + ($core_x1 - $core_x0 - $bank_row) / 2}]
foreach bank $banks {
    place_at $bank $x $core_y0 MX
    set x [expr {$x + [macro_width $bank] + $macro_channel}]
}

# Place message RAMs at the north-east
set msg_ram0 [macro_named $block u_msg_ram0]
set msg_ram1 [macro_named $block u_msg_ram1]
set msg_y [expr {$core_y1 - [macro_height $msg_ram0]}]
set msg0_x [expr {$core_x1 - [macro_width $msg_ram0]}]
set msg1_x [expr {$msg0_x - $macro_channel - [macro_width $msg_ram1]}]
place_at $msg_ram0 $msg0_x $msg_y R0
place_at $msg_ram1 $msg1_x $msg_y R0

# Place LLR RAM below them
# The band between the three pin edges holds the row processors and the shifter.
set llr_ram [macro_named $block u_llr_ram]
set llr_y [expr {$msg_y - $llr_band - [macro_height $llr_ram]}]
place_at $llr_ram [expr {$core_x1 - [macro_width $llr_ram]}] $llr_y MX

# Place pilot RAM at mid-height on the west
set pilot_ram [macro_named $block u_pilot_ram]
set pilot_y [expr {$core_y0 + ($core_y1 - $core_y0 - [macro_height $pilot_ram]) / 2}]
place_at $pilot_ram $core_x0 $pilot_y R0

# Place result RAM above it
# It stays clear of the pin edge of u_msg_ram1, which overhangs the west pocket.
set result_ram [macro_named $block u_result_ram]
set result_y [expr {$msg_y - $result_ram_gap - [macro_height $result_ram]}]
if {$result_y < $pilot_y + [macro_height $pilot_ram] + $macro_channel} {
    error "floorplan: result RAM does not fit between the pilot RAM and u_msg_ram1"
}
place_at $result_ram $core_x0 $result_y R0

# Fix macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Remove rows under macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Find pin edge of a macro
proc pin_edge {inst} {
    set box [$inst getBBox]
    set pins [odb::newSetFromRect 0 0 0 0]
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            incr low
        } else {
            incr high
        }
    }
    expr {$low > $high ? "south" : "north"}
}

# Keep halos and pin-edge rows
# A hard halo surrounds each macro but its pin edge. Along the pin edge a soft band keeps rows free of logic for the hold buffers of the macro inputs.
set halo [expr {round($macro_halo * $dbu)}]
set band [expr {round($pin_edge_band * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    if {[pin_edge $inst] eq "south"} {
        odb::dbBlockage_create $block [expr {$x0 - $halo}] $y0 [expr {$x1 + $halo}] [expr {$y1 + $halo}]
        set soft [odb::dbBlockage_create $block $x0 [expr {$y0 - $band}] $x1 $y0]
    } else {
        odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y1
        set soft [odb::dbBlockage_create $block $x0 $y1 $x1 [expr {$y1 + $band}]]
    }
    $soft setSoft
    puts "floorplan: [$inst getName] faces [pin_edge $inst]"
}

# Keep channels between macros free
# Logic in a 40 um channel crowds the routes into the macros' pin edges, so a soft blockage covers each channel.
set channel [expr {round(($macro_channel + 1.0) * $dbu)}]
foreach first $macro_boxes {
    foreach second $macro_boxes {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        if {$bx0 > $ax1 && $bx0 - $ax1 <= $channel && $by0 < $ay1 && $by1 > $ay0} {
            set soft [odb::dbBlockage_create $block $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            $soft setSoft
        }
        if {$by0 > $ay1 && $by0 - $ay1 <= $channel && $bx0 < $ax1 && $bx1 > $ax0} {
            set soft [odb::dbBlockage_create $block [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            $soft setSoft
        }
    }
}


# Join cells placed since
global_connect

# Report floorplan
report_design_area
puts "floorplan: [llength [$block getRows]] rows"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
