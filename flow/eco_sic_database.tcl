# Database of the spliced layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)
write_db $::env(STAGE_OUT).odb
