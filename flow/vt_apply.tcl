# Threshold voltage swaps applied to a routed database

# Apply the swaps that the extracted session chose, without extracting here: the extractor orders
# the routed wires in place, and the stream of a database written after it lost six M2 shapes
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set swaps [open $::env(ECO_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        utl::error FLW 61 "vt_apply: no cell $name or master $master"
    }
    $inst swapMaster $twin
    incr count
}
close $swaps
puts "vt_apply: $count cells swapped"
write_db $::env(ECO_OUTPUT)
