# Layout picture of one area

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Show the cells alone
# The wiring would hide them at this scale, and the changed nets are drawn over the picture afterwards.
save_image -resolution $::env(RESOLUTION) -area $::env(AREA) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
