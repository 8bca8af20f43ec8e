# Timing scenes of the stages after placement

source flow/settings.tcl
read_db $::env(STAGE_IN)

# Read both corners
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}

# Read constraints by mode
# The flow constraints leave scan_en and test_mode free, so they cover func and bist and the shift paths inside
# each domain. Shift paths between the domains' trees are timed only by the scan_shift constraints, on one scan clock.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

# Pair each mode with both corners
set scenes {}
foreach {mode sdc} $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
    lappend scenes ${mode}_slow ${mode}_fast
}

source $::env(RC_SCRIPT)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Read the constraints again behind the tree
# Port budgets that count from the mean clock arrival follow the built tree only when read again.
proc propagate_clocks {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::timing_modes {
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::timing_modes 0]
}

# Report worst slack of every scene
proc report_scenes {stage} {
    foreach scene $::scenes {
        puts "$stage: setup and hold slack of $scene"
        report_checks -path_delay max -scenes $scene -format slack_only
        report_checks -path_delay min -scenes $scene -format slack_only
    }
}
