# Timing estimate of the SIC_WORD edits

# Read one corner's views and release 2.1's layout
foreach library $::env(ESTIMATE_LIBERTY) { read_liberty $library }
foreach lef $::env(ESTIMATE_LEF) { read_lef $lef }
read_def $::env(ESTIMATE_DEF)
set divider [lindex [exec grep -m1 DIVIDER $::env(ESTIMATE_PARASITICS)] 1]
sta::set_path_divider $divider
read_spef $::env(ESTIMATE_PARASITICS)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
set corner $::env(ESTIMATE_CORNER)

# Read the slack at each SIC_WORD data pin
proc sic_slack {} {
    set slack [dict create]
    foreach pin [get_pins u_core.u_ldpc.res_sic_word*/D] {
        foreach side {max min} {
            set worst ""
            foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$end slack] < $worst} {
                    set worst [$end slack]
                }
            }
            dict set slack [get_full_name $pin] $side [expr {$worst eq "" ? "none" : [format %.3f [expr {$worst * 1e9}]]}]
        }
    }
    return $slack
}
set before [sic_slack]

# Read the slack of each path from a check bit to a SIC_WORD bit
# Before the edits every bit loads check bit 0; after them bit k loads check bit k mod 8.
proc data_slack {lane_of} {
    set slack [dict create]
    for {set bit 0} {$bit < 32} {incr bit} {
        set lane [expr [string map [list k $bit] $lane_of]]
        set from [get_pins "u_core.u_ldpc.check_bits\\\[$lane\\\]\$_DFF_PP0_/CLK"]
        set to [get_pins "u_core.u_ldpc.res_sic_word\\\[$bit\\\]\$_DFFE_PP0P_/D"]
        foreach side {max min} {
            set worst "none"
            foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set worst [format %.3f [expr {[$end slack] * 1e9}]]
            }
            dict set slack $bit $side $worst
        }
        dict set slack $bit lane $lane
    }
    return $slack
}
set data_before [data_slack 0]
puts "estimate: slack of [dict size $before] data pins read on release 2.1's layout"

# Apply the edits
set block [ord::get_db_block]
source flow/eco_sic_edits.tcl
lassign [apply_eco_edits $block $::env(ESTIMATE_EDITS)] created moved unconnected destroyed
puts "estimate: $created nets created, $moved pins moved"

# Estimate each touched net's wire from its pins
# A touched net keeps no extracted wire, so its load is the pins' plus a wire as long as the pins' bounding box
# at the flow's signal wire capacitance. The wire's resistance is left out, which can only make hold look worse.
set dbu [$block getDbUnitsPerMicron]
set wire_capacitance $::env(ESTIMATE_WIRE_PF_PER_UM)
set report [open $::env(ESTIMATE_OUTPUT)/nets_$corner.csv w]
puts $report "net,fanout,length_um,wire_pf,slew_ns,load_pf"
set file [open $::env(ESTIMATE_NETS)]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set wire [expr {$length * $wire_capacitance}]
    set_load $wire [get_nets $name]
    dict set lengths $name [list [expr {[llength [$net getITerms]] - 1}] $length $wire]
}
close $file

# Report each touched net's slew and load
dict for {name figures} $lengths {
    lassign $figures fanout length wire
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set value [lindex [split [get_property $pin $property] -] end]
            set slew [expr {max($slew, $value)}]
        }
    }
    set load 0.0
    sta::redirect_string_begin
    report_net $name
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {Total capacitance:\s+(\S+)} $line -> value]} {
            set load [lindex [split $value -] end]
        }
    }
    puts $report [format "%s,%d,%.1f,%.4f,%.3f,%.4f" $name $fanout $length $wire $slew $load]
}
close $report

# Compare the slack at each data pin
set after [sic_slack]
set report [open $::env(ESTIMATE_OUTPUT)/paths_$corner.csv w]
puts $report "pin,setup_before_ns,setup_after_ns,hold_before_ns,hold_after_ns"
dict for {pin figures} $after {
    puts $report [format "%s,%s,%s,%s,%s" $pin [dict get $before $pin max] [dict get $figures max] \
        [dict get $before $pin min] [dict get $figures min]]
}
close $report
set data_after [data_slack {k % 8}]
set report [open $::env(ESTIMATE_OUTPUT)/data_paths_$corner.csv w]
puts $report "bit,lane_before,setup_before_ns,hold_before_ns,lane_after,setup_after_ns,hold_after_ns"
for {set bit 0} {$bit < 32} {incr bit} {
    puts $report [join [list $bit 0 [dict get $data_before $bit max] [dict get $data_before $bit min] \
        [dict get $data_after $bit lane] [dict get $data_after $bit max] [dict get $data_after $bit min]] ,]
}
close $report
puts "estimate: written for corner $corner"
