# SIC_WORD load order edits

source flow/load.tcl
set block [ord::get_db_block]

# Apply the edit list
source flow/eco_sic_edits.tcl
lassign [apply_eco_edits $block $::env(ECO_EDITS)] created moved unconnected destroyed
puts "eco_sic: $created nets created, $moved pins moved, $unconnected outputs unconnected, $destroyed nets removed"

# Remove the wiring of the nets to route
# A net that gains a pin is routed again whole. The wiring of a net that only loses pins stays here, and its
# branches to those pins are cut in the DEF.
set wires 0
set routes 0
set file [open $::env(ECO_ROUTE)]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_sic: no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
    incr routes
}
close $file
puts "eco_sic: wiring removed from $wires of $routes nets to route"

# Write the patched layout
set physical [concat $bond_pad_master $corner_master $pad_fillers $fill_cells]
write_verilog -remove_cells $physical $::env(STAGE_OUT).v
write_def $::env(STAGE_OUT).def
write_db $::env(STAGE_OUT).odb
