# Flip-flop clock pin power

# Read the layout as sign-off's power run does
foreach library $::env(POWER_LIBERTY) { read_liberty $library }
foreach lef $::env(POWER_LEF) { read_lef $lef }
read_def $::env(POWER_DEF)

# Read the parasitics with the divider that the file declares
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_PARASITICS)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_PARASITICS)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
if {$::env(POWER_PORTS_SDC) ne ""} { source $::env(POWER_PORTS_SDC) }

# Annotate the workload's activity
# The activity file keeps its table in a namespace of its own.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Take each flip-flop's internal power at the workload
set flops [all_registers -edge_triggered -cells]
puts "power analysis: [llength $flops] flip-flops"
set scene [sta::cmd_scene]
set base {}
foreach inst $flops { lappend base [lindex [sta::instance_power $inst $scene] 0] }

# Stop every pin but the clock, keeping its duty
# Read all duties before setting any, because each setting makes the engine propagate the activity again.
set stopped {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} continue
        lappend stopped $pin [lindex [get_property $pin activity] 1]
    }
}
puts "power analysis: [expr {[llength $stopped] / 2}] data pins stopped"
foreach {pin duty} $stopped { sta::set_power_pin_activity $pin 0 $duty }

# Write both figures of each flip-flop
set table [open $::env(POWER_CLOCK_PINS) w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w"
foreach inst $flops internal $base {
    set clock_pin [lindex [sta::instance_power $inst $scene] 0]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $internal $clock_pin] \t]
}
close $table
puts "power analysis: clock pin power written"
