# Scan flip-flops

source flow/load.tcl
set block [ord::get_db_block]

# Find scan enable net behind its pad
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if {$output ne "NULL"} {
        set scan_enable [$output getNet]
    }
}
if {$scan_enable eq ""} {
    error "scan: no net behind the scan_en pad"
}

# Swap flip-flops for scan flip-flops
# A swapped cell keeps its name and connections, so the netlist still pairs with the RTL register by register.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![info exists scan_swap($old_master)]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $scan_swap($old_master)] $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped, scan enable on net [$scan_enable getName]"

# Connect the test enable of inferred clock gates
# Synthesis ties the test enable of the gates that it infers low, which would stop their registers in scan shift.
set gates_connected 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $clock_gate_masters [[$inst getMaster] getName]] < 0} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_tielo*" [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        error "scan: clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_connected
}
puts "scan: $gates_connected clock gates get scan_en on their test enable"

# Count what is left unscanned
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match "sg13g2_sdf*" [$master getName]] && ![$master isBlock] && [$master getName] ni $clock_gate_masters} {
        puts "scan: not swapped [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan: $plain sequential cells left outside the chains"

global_connect
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
