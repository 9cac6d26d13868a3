# One pin moved along its edge
# expect: pins lookup_valid[1]

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm {lookup_valid[1]}]
if {$bterm eq "NULL"} {
    puts "case: FAIL no port lookup_valid\[1\]"
    exit 1
}

# Shift each shape by one pitch of its layer, along the edge that it sits on
foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set pitch [$layer getPitch]
        if {$y1 == [$die yMin] || $y2 == [$die yMax]} {
            odb::dbBox_create $bpin $layer [expr {$x1 + $pitch}] $y1 [expr {$x2 + $pitch}] $y2
            set moved "[expr {double($pitch) / [$block getDbUnitsPerMicron]}] um east"
        } else {
            odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $pitch}] $x2 [expr {$y2 + $pitch}]
            set moved "[expr {double($pitch) / [$block getDbUnitsPerMicron]}] um north"
        }
    }
    $bpin setPlacementStatus PLACED
}
puts "case: lookup_valid\[1\] moved $moved"
write_db $::env(CASE_DATABASE)
