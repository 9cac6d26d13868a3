# Clock source of a spare

# Follow a clock net up through the tree's buffers to the gate or root that drives it
proc clock_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}
