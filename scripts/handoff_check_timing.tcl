# Port timing of the chip, flat or as its model

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "check timing: $::env(CHECK_TOP) linked and constrained by $::env(CHECK_SDC)"

# Find the worst slack through one port, against every clock or against one
proc port_slack {side direction port {clock ""}} {
    set other {}
    if {$clock ne ""} {
        set other [list [expr {$direction eq "input" ? "-to" : "-from"}] $clock]
    }
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port {*}$other -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port {*}$other -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}

# Write the slack of every port, and of every port and clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set report [open $::env(CHECK_REPORT) w]
set lines {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    lappend lines "$direction $name setup [port_slack max $direction $port] hold [port_slack min $direction $port]"
    foreach clock [all_clocks] {
        set setup [port_slack max $direction $port $clock]
        set hold [port_slack min $direction $port $clock]
        if {$setup ne "none" || $hold ne "none"} {
            lappend lines "$direction $name clock [get_name $clock] setup $setup hold $hold"
        }
    }
}
puts $report [join [lsort $lines] \n]
close $report
puts "check timing: port slacks written to $::env(CHECK_REPORT)"
