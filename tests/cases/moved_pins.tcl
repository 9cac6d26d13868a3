# Update pins on the wrong edge
# expect: pins

read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move every update_* pin from the west edge to the east edge
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match update_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set width [expr {[$shape xMax] - [$shape xMin]}]
            set layer [$shape getTechLayer]
            set bottom [$shape yMin]
            set top [$shape yMax]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
        $bpin setPlacementStatus PLACED
    }
    incr moved
}
puts "case: $moved update pins moved to the east edge"
write_db $::env(CASE_DATABASE)
