# Hand-off timing model of one corner

read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
puts "handoff model: $::env(HANDOFF_CORNER) views read"

# Read the routed wires and the constraints
# The SDC has no driving cells, because the model would count the board driver into every input arc.
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "handoff model: $::env(HANDOFF_SPEF) and $::env(HANDOFF_SDC) read"

# Note the worst slack the model stands for
puts "handoff model: $::env(HANDOFF_CORNER) worst setup slack [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# List the clock of each clock port
set ends [open $::env(HANDOFF_ENDS) w]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts $ends "clock [get_name $clock] [get_full_name $source]"
        lappend clock_ports [get_full_name $source]
    }
}

# List every setup end of every input
# The model writer takes the capture clock's latency off every input's setup arc, also where a
# set_max_delay -ignore_clock_latency leaves that latency out of the check. The ends are listed with
# their latency, whether the check counts it, and their budget from the port's own arrival, so that
# scripts/handoff_liberty.py can put the latency back into those arcs.
set count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach transition {rise fall} {
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 100000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set start [lindex [$path_end points] 0]
            set budget [expr {([$path_end data_arrival_time] - [$start arrival] + [$path_end margin]) * 1e9}]
            set clock [$path_end target_clk]
            if {$clock eq "NULL" || $clock eq ""} {
                if {![$path_end is_path_delay]} {
                    continue
                }
                puts $ends [format "end %s %s none - 1 %.6f 0.0" $name $transition $budget]
                incr count
                continue
            }
            set edge [[$path_end target_clk_edge] transition]
            set latency [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e9}]
            set ignored [expr {[$path_end is_path_delay] && [$path_end target_clk_delay] == 0.0 && abs($latency) > 1e-6}]
            puts $ends [format "end %s %s %s %s %d %.6f %.6f" $name $transition [get_name $clock] $edge $ignored $budget $latency]
            incr count
        }
    }
}
close $ends
puts "handoff model: $count input ends listed in $::env(HANDOFF_ENDS)"

# Write the model
set cell $::env(HANDOFF_CELL)
write_timing_model -library_name ${cell}_$::env(HANDOFF_CORNER) -cell_name $cell $::env(HANDOFF_RAW)
puts "handoff model: $::env(HANDOFF_RAW) written"
