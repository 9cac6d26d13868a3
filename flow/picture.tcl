# Layout picture with the spare clusters

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
set resolution 0.25

# Draw the cells and macros without wires
save_image -area [list 0 0 $width $height] -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_IMAGE)

# List each cluster's box in pixels, widened so that it shows at the README's scale
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    if {![info exists low_x($cluster)]} {
        set low_x($cluster) [$box xMin]
        set low_y($cluster) [$box yMin]
        set high_x($cluster) [$box xMax]
        set high_y($cluster) [$box yMax]
    }
    set low_x($cluster) [expr {min($low_x($cluster), [$box xMin])}]
    set low_y($cluster) [expr {min($low_y($cluster), [$box yMin])}]
    set high_x($cluster) [expr {max($high_x($cluster), [$box xMax])}]
    set high_y($cluster) [expr {max($high_y($cluster), [$box yMax])}]
}
set margin 4
set boxes [open $::env(PICTURE_BOXES) w]
foreach cluster [lsort -integer [array names low_x]] {
    set left [expr {round(($low_x($cluster) - [$die xMin]) / double($units) / $resolution) - $margin}]
    set right [expr {round(($high_x($cluster) - [$die xMin]) / double($units) / $resolution) + $margin}]
    set top [expr {round(([$die yMax] - $high_y($cluster)) / double($units) / $resolution) - $margin}]
    set bottom [expr {round(([$die yMax] - $low_y($cluster)) / double($units) / $resolution) + $margin}]
    puts $boxes "rectangle $left,$top $right,$bottom"
}
close $boxes
puts "picture: [array size low_x] spare clusters marked"
