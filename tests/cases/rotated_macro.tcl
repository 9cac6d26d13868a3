# Rotated index copy
# expect: table_row

read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)

# Turn port 1's index copy so its pins face west, away from its channel
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [regexp {port[_\[]?1} $name] && [regexp -nocase index $name]} {
        set left [[$inst getBBox] xMin]
        set bottom [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] [expr {$y + $bottom - [[$inst getBBox] yMin]}]
        puts "case: [$inst getName] turned to R0"
    }
}
write_db $::env(CASE_DATABASE)
