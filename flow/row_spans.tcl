# Fixed cell placement in the rows

namespace eval ::row_spans {
    variable taken
    variable rows_at
}

# Record the spans that fixed cells, and macros with their halos, take in each row
proc row_spans_init {{halo 2.0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    array unset ::row_spans::taken
    array unset ::row_spans::rows_at
    set site [[lindex [$block getRows] 0] getSite]
    set ::row_spans::height [$site getHeight]
    set ::row_spans::site_width [$site getWidth]
    foreach row [$block getRows] {
        lappend ::row_spans::rows_at([[$row getBBox] yMin]) $row
    }
    set margin [expr {round($halo * $units)}]
    foreach inst [$block getInsts] {
        set macro [[$inst getMaster] isBlock]
        if {!$macro && ![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {$macro ? $margin : 0}]
        row_spans_take [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
            [expr {[$box yMax] + $grow}]
    }
}

proc row_spans_take {left bottom right top} {
    set height $::row_spans::height
    for {set y [expr {$bottom - $bottom % $height}]} {$y < $top} {incr y $height} {
        lappend ::row_spans::taken($y) [list $left $right]
    }
}

# Find the free span of a width nearest a point, along its row and then in the rows above and below;
# returns {row left} in dbu, or nothing
proc row_spans_free {x y width} {
    set block [ord::get_db_block]
    set height $::row_spans::height
    set site_width $::row_spans::site_width
    set core [$block getCoreArea]
    set base [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
    for {set step 0} {$step < 20} {incr step} {
        foreach row_y [list [expr {$base - $step * $height}] [expr {$base + $step * $height}]] {
            if {![info exists ::row_spans::rows_at($row_y)]} {
                continue
            }
            foreach row $::row_spans::rows_at($row_y) {
                set box [$row getBBox]
                set spans [expr {[info exists ::row_spans::taken($row_y)] ? $::row_spans::taken($row_y) : {}}]
                set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
                for {set shift 0} {$shift < 200} {incr shift} {
                    foreach left [list [expr {$start + $shift * $site_width}] [expr {$start - $shift * $site_width}]] {
                        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                            continue
                        }
                        set clear 1
                        foreach span $spans {
                            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                                set clear 0
                                break
                            }
                        }
                        if {$clear} {
                            return [list $row $left]
                        }
                    }
                }
            }
        }
    }
    return ""
}

# Place cells side by side, FIRM, in the free span nearest a point in dbu
proc place_fixed {insts x y} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set spot [row_spans_free $x $y $width]
    if {$spot eq ""} {
        error "row_spans: no free span of $width dbu near ($x, $y)"
    }
    lassign $spot row cursor
    set row_y [[$row getBBox] yMin]
    row_spans_take $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + 1}]
    foreach inst $insts {
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        incr cursor [[$inst getMaster] getWidth]
    }
    return [list [lindex $spot 1] $row_y]
}
