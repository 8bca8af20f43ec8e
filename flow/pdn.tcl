# Power grid

source flow/load.tcl
global_connect

# Core supply domain
set_voltage_domain -power VDD -ground VSS

# Core rings and mesh
# The main ring on TopMetal1 and TopMetal2 carries the mesh. The pads bring their core rails out on Metal5 and TopMetal1,
# and a ring on TopMetal2 can reach only the rails of the east and west pads, so an outer ring on Metal5 and TopMetal1 joins every pad.
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $pad_ring_width -spacings $ring_spacing -core_offsets $pad_ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM straps
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4, so Metal5 straps cross them and join the TopMetal1 mesh above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check supply nets
# The pads feed the grid and no port does, so only the joins of the shapes are checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Check supply pads and ring joins
# Every pad and pad filler carries the core rails by abutment, so each supply pad must sit on the core net and the
# ring must reach the pad rails on every side.
set block [ord::get_db_block]
set faults 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach kind {VDD VSS} pin {vdd vss} {
        if {$master eq $supply_master($kind) && [[[$inst findITerm $pin] getNet] getName] ne $kind} {
            puts "pdn: [$inst getName] is not on $kind"
            incr faults
        }
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    set box [$inst getBBox]
    set gaps [dict create w [expr {[$box xMin] - [$die xMin]}] e [expr {[$die xMax] - [$box xMax]}] s [expr {[$box yMin] - [$die yMin]}] n [expr {[$die yMax] - [$box yMax]}]]
    set letter [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    lappend pads_on($letter) $box
}
foreach letter {n s e w} {
    foreach kind {VDD VSS} {
        set joins 0
        foreach swire [[$block findNet $kind] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[$wire xMin] >= [$core xMin] && [$wire xMax] <= [$core xMax] && [$wire yMin] >= [$core yMin] && [$wire yMax] <= [$core yMax]} continue
                foreach pad $pads_on($letter) {
                    if {[$wire xMax] > [$pad xMin] && [$wire xMin] < [$pad xMax] && [$wire yMax] > [$pad yMin] && [$wire yMin] < [$pad yMax]} {
                        incr joins
                    }
                }
            }
        }
        puts "pdn: $kind ring joins the pads of side $letter $joins times"
        if {!$joins} {
            incr faults
        }
    }
}
if {$faults} {
    error "pdn: $faults faults in the supply pads"
}
puts "pdn: grid built, supply pads joined"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
