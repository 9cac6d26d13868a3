# Taps and end caps

# Drop row pieces under 14 um beside the macros, so that no short row is left without a tap.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14

# Check that every row holds a tap
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        set box [$inst getBBox]
        lappend taps_by_y([$box yMin]) [$box xMin]
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[info exists taps_by_y([$box yMin])]} {
        foreach x $taps_by_y([$box yMin]) {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr bare
    }
}
if {$bare > 0} {
    utl::error FLW 20 "tapcell: $bare rows hold no tap"
}
puts "tapcell: [llength [$block getRows]] rows, each with a tap"
