# Placement repair

source flow/load.tcl
read_sdc $flow_sdc
source $::env(RC_SCRIPT)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Bar cells that repair must not add
# Delay cells stay barred until hold repair after the clock tree.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp}

# Repair slew, capacitance and fanout
# This builds the buffer tree of scan_en, which drives every scan flip-flop.
estimate_parasitics -placement
repair_design
puts "repair: design repaired"

# Legalize
detailed_placement
improve_placement
check_placement -verbose
puts "repair: cells legal"

# Check supplies of every placed cell
# check_power_grid follows shapes only, so each cell's supply pins are also checked for a net.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            puts "repair: [$inst getName] pin [[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "repair: $unconnected supply pins unconnected"
}
puts "repair: supplies connected"

# Report placed timing at the slow corner
estimate_parasitics -placement
set report_dir $::env(STAGE_DIR)
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input fanout} > $report_dir/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_design_area
puts "repair: worst setup slack [format %.3f [sta::worst_slack -max]] ns, target $setup_target ns"

# Write netlist without bond pads and pad fillers
set physical {}
foreach master [concat $bond_pad_master $corner_master $pad_fillers] {
    lappend physical $master
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
