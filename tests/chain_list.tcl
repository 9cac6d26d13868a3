# Chain list lookup for the cases

# Return the flops of a chain from a position on, in chain order, as instances of the loaded design
proc chain_flops {chain_file chain first count} {
    set chain_list [open $chain_file]
    set names {}
    while {[gets $chain_list line] >= 0} {
        lassign $line number position name kind
        if {$number eq $chain && $kind eq "flop" && $position >= $first && [llength $names] < $count} {
            lappend names $name
        }
    }
    close $chain_list

    # Find the flops under their escaped names
    foreach inst [[ord::get_db_block] getInsts] {
        set named([string map {\\ {}} [$inst getName]]) $inst
    }
    set flops {}
    foreach name $names {
        if {[info exists named($name)]} {
            lappend flops $named($name)
        }
    }
    if {[llength $names] != $count || [llength $flops] != $count} {
        puts "case: FAIL found [llength $flops] of $count flops of chain $chain from position $first"
        exit 1
    }
    return $flops
}
