# Clock gate enable slack

# Read one corner's views and the routed layout
foreach library $::env(GATE_SLACK_LIBERTY) { read_liberty $library }
foreach lef $::env(GATE_SLACK_LEF) { read_lef $lef }
read_def $::env(GATE_SLACK_DEF)

# Read the parasitics with the divider that the file declares
set divider [lindex [exec grep -m1 DIVIDER $::env(GATE_SLACK_PARASITICS)] 1]
sta::set_path_divider $divider
read_spef $::env(GATE_SLACK_PARASITICS)
sta::set_path_divider /

# Read the mode as the flow does behind the built tree
set ::clock_tree_built 1
read_sdc $::env(GATE_SLACK_SDC)
set_propagated_clock [all_clocks]

# Find the gate cells and their enable pins in the Liberty
set gating {}
set enable_pins [dict create]
foreach library $::env(GATE_SLACK_LIBERTY) {
    set file [open $library]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
        regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell
        regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin
        if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            lappend gating $cell
        }
        if {[regexp {^\s*clock_gate_enable_pin\s*:\s*"?true} $line]} {
            dict set enable_pins $cell $pin
        }
    }
    close $file
}
set gating [lsort -unique $gating]
if {[llength $gating] == 0} {
    error "gate slack: no Liberty cell carries clock_gating_integrated_cell"
}
foreach cell $gating {
    if {![dict exists $enable_pins $cell]} {
        error "gate slack: Liberty cell $cell has no clock_gate_enable_pin"
    }
}
puts "gate slack: gate cells [join $gating {, }]"

# Collect the gate instances
set gates {}
foreach cell $gating {
    lappend gates {*}[get_cells -quiet -filter "ref_name == $cell" *]
}
set marked [llength [get_cells -quiet -filter "is_clock_gate == 1" *]]
if {$marked != [llength $gates]} {
    error "gate slack: [llength $gates] instances of the Liberty's gate cells, but the timer marks $marked as clock gates"
}
puts "gate slack: [llength $gates] clock gates in the layout"

# Find each gate's enable pin and clocks
set enables [dict create]
set gate_clocks [dict create]
foreach gate $gates {
    set cell [get_property $gate ref_name]
    set clocks {}
    foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin lib_pin_name] eq [dict get $enable_pins $cell]} {
            dict set enables $gate $pin
        }
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            foreach clock [get_property $pin clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    if {![dict exists $enables $gate]} {
        error "gate slack: [get_full_name $gate] has no pin [dict get $enable_pins $cell]"
    }
    dict set gate_clocks $gate [lsort -unique $clocks]
}

# Pick the end of least slack
proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Take the setup and hold slack at each enable
set setup [dict create]
set hold [dict create]
foreach gate $gates {
    set pin [dict get $enables $gate]
    foreach side {max min} figures {setup hold} {
        set end [worst_end [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
        if {$end ne ""} {
            dict set $figures $gate [expr {[$end slack] * 1e9}]
        }
    }
}
puts "gate slack: setup and hold read"

# Bound each enable from its own clock
# A path delay that ignores clock latency counts from the clock pin of the launching register, so its arrival holds
# the register's clock to output but not the tree's insertion delay. An input port counts from its clock's edge.
# Only the arrival is read, so the bound itself is a plain period.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    dict for {gate clocks} $gate_clocks {
        if {$name in $clocks} {
            lappend pins [dict get $enables $gate]
        }
    }
    if {[llength $pins] > 0} {
        set_max_delay [get_property $clock period] -ignore_clock_latency -from $clock -to $pins
    }
}

# Read the latest enable arrival of each gate
# Each end transition is searched on its own, because the gate's setup time differs between them and the end of
# least slack is then not always the latest.
set arrival [dict create]
set launch [dict create]
foreach gate $gates {
    set pin [dict get $enables $gate]
    foreach transition {-rise_to -fall_to} {
        foreach end [find_timing_paths $transition $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
            set start_clock [get_property $end startpoint_clock]
            if {![$end is_path_delay] || $start_clock in {"" NULL}
                || [get_name $start_clock] ni [dict get $gate_clocks $gate]} {
                continue
            }
            set time [expr {[$end data_arrival_time] * 1e9}]
            if {![dict exists $arrival $gate] || $time > [dict get $arrival $gate]} {
                dict set arrival $gate $time
                dict set launch $gate [get_full_name [get_property $end startpoint]]
            }
        }
    }
}
puts "gate slack: enable arrivals read"

# Write one row per gate
set table [open $::env(GATE_SLACK_TABLE) w]
puts $table "instance\tcell\tclock\tsetup_slack_ns\tenable_arrival_ns\thold_slack_ns\tlaunch"
set untimed 0
foreach gate $gates {
    set clocks [join [dict get $gate_clocks $gate] ,]
    if {$clocks eq ""} {
        set clocks none
    }
    set row [list [string map {\\ {}} [get_full_name $gate]] [get_property $gate ref_name] $clocks]
    foreach figures {setup arrival hold} {
        if {[dict exists [set $figures] $gate]} {
            lappend row [format %.4f [dict get [set $figures] $gate]]
        } else {
            lappend row untimed
            incr untimed
        }
    }
    if {[dict exists $launch $gate]} {
        lappend row [string map {\\ {}} [dict get $launch $gate]]
    } else {
        lappend row none
    }
    puts $table [join $row \t]
}
close $table
puts "gate slack: [llength $gates] gates written, $untimed figures untimed"
