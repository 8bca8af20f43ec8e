# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Hide the supply grid where the cells must show
set options {}
if {[info exists ::env(CELLS)] && $::env(CELLS)} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}

# Draw the die alone, so that a pixel maps to a fixed place
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -resolution $::env(RESOLUTION) -area $area {*}$options $::env(IMAGE)
