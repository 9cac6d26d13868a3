# Held net opened
# spoils: wires
# expect: differs from the start but was not touched

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

set touched [dict create]
set listing [open $::env(METAL_ECO_WORK)/touched.txt]
while {[gets $listing name] >= 0} {
    dict set touched $name 1
}
close $listing

# Destroy the wires of the first routed signal net that the change did not touch
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        puts "case: wires of [$net getName] destroyed"
        break
    }
}
write_def $::env(CASE_DEF)
