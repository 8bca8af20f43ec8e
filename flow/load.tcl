# Views, settings and the stage's database

source flow/settings.tcl

# Read physical views or the previous stage
if {$::env(STAGE_IN) eq ""} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
} else {
    read_db $::env(STAGE_IN)
}

# Read timing views
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
