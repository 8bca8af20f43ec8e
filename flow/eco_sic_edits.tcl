# Edit list of the SIC_WORD ECO

# Apply an edit list to a block
# Each move names the net that the pin must be on before it, so a list made from another layout stops here.
proc apply_eco_edits {block path} {
    set created 0
    set moved 0
    set unconnected 0
    set destroyed 0
    set edits [open $path]
    while {[gets $edits line] >= 0} {
        set fields [split [string trim $line]]
        switch -- [lindex $fields 0] {
            net {
                odb::dbNet_create $block [lindex $fields 1]
                incr created
            }
            move {
                lassign $fields kind name pin old new
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "eco edits: no cell $name"
                }
                $inst setDoNotTouch 0
                set iterm [$inst findITerm $pin]
                set current [$iterm getNet]
                set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
                if {$current_name ne $old} {
                    error "eco edits: $name/$pin is on $current_name, not on $old"
                }
                if {$current ne "NULL"} {
                    $current setDoNotTouch 0
                    $iterm disconnect
                }
                set net [$block findNet $new]
                if {$net eq "NULL"} {
                    error "eco edits: no net $new"
                }
                $iterm connect $net
                incr moved
            }
            unconnect {
                lassign $fields kind name pin old
                set iterm [[$block findInst $name] findITerm $pin]
                if {[[$iterm getNet] getName] ne $old} {
                    error "eco edits: $name/$pin is not on $old"
                }
                $iterm disconnect
                incr unconnected
            }
            destroy {
                set net [$block findNet [lindex $fields 1]]
                if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
                    error "eco edits: net [lindex $fields 1] still has pins"
                }
                odb::dbNet_destroy $net
                incr destroyed
            }
            default {
                error "eco edits: unread edit line: $line"
            }
        }
    }
    close $edits
    return [list $created $moved $unconnected $destroyed]
}
