# Blocked route
# spoils: route
# expect: did not route clean

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Cover the cells of the first touched net with two or more pins by obstructions on M1 to M7
set listing [open $::env(METAL_ECO_WORK)/touched.txt]
while {[gets $listing name] >= 0} {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1} {
        break
    }
}
close $listing
foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
puts "case: cells of [$net getName] covered on M1 to M7"
write_def $::env(CASE_DEF)
