# Scratch routing of the touched nets

source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set_thread_count $route_threads

# Read the nets to route
set route_nets [dict create]
set file [open $::env(ECO_NETS)]
while {[gets $file name] >= 0} {
    dict set route_nets $name 1
}
close $file

# Release the held nets that blocked a touched net's pins in an earlier run
# Their wiring is removed and routed again with the touched nets.
set released 0
set file [open $::env(ECO_RELEASED)]
while {[gets $file name] >= 0} {
    if {[string match "#*" $name] || $name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "eco_route: released net $name is not a signal net of the layout"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set route_nets $name 1
    incr released
}
close $file
puts "eco_route: $released held nets released to the router"

# Hold every other net as special wiring
# The router moves regular wires of nets it was not asked to route, whatever their wire type, so each held net's
# wire becomes special shapes of the same size, vias included, and the regular wire is removed.
set held 0
set held_wires {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $route_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        lappend held_wires $special
    }
    if {![$net isSpecial]} {
        $net setSpecial
        incr held
    }
}
puts "eco_route: $held nets held as special wiring with $shapes shapes, [dict size $route_nets] to route"

# Route below the supply grid's top layers
# Signals of release 2.1 reach TopMetal1, which carries the supply mesh; the touched nets stay on Metal1 to Metal4.
set_routing_layers -signal $eco_layer_min-$eco_layer_max
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
puts "eco_route: global route done"
detailed_route -bottom_routing_layer $detail_layer_min -top_routing_layer $eco_layer_max \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $route_time_limit
puts "eco_route: detailed route done"

# Drop the held shapes and write the routed nets
# Only the touched nets' wiring is taken from this session, and some held patches are too narrow for a DEF.
foreach special $held_wires {
    odb::dbSWire_destroy $special
}
write_def $::env(STAGE_OUT).def
