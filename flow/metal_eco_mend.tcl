# Mend the line ends that the design rule check marked on the touched nets

# The route session holds every other net as special wires, and the detailed router takes no corner
# spacing against them when it ends a wire or adds an end patch: the check then finds a touched wire's
# end on the track beside a held wire's end, 3 to 8 nm apart along the track, where the corners want
# 20 nm. The usual repair is at the touched end alone: shorten an end patch until the corners are far
# enough apart, or carry the end past the held corner, so that the two wires run side by side at the
# track spacing. Each marker has a list of such edits, tried in order. A session applies the current
# choice of every marker to the spliced database, checks the same box as the stage's check, and moves
# each marker that is still there to its next edit. When nothing is marked, it writes the database and
# a DEF whose touched nets carry the mended wires; when a marker has no edit left, it fails, and the
# stage goes on to route the marked nets again.
read_db $::env(METAL_ECO_WORK)/spliced.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set work $::env(METAL_ECO_WORK)
set_thread_count $::env(NUM_CORES)

source $::env(PROJECT_DIR)/flow/metal_eco_wires.tcl
set touched [read_names $work/touched.txt]

# The touched nets' wires as the rounds routed them, a later round's replacing an earlier's
set entries [dict create]
foreach routed [lsort [glob -nocomplain $work/routed_*.def]] {
    set entries [dict merge $entries [net_entries $routed $touched]]
}
dict for {name text} $entries {
    dict set entries $name [string trim [regsub -all {\s+} [string map {( " ( " ) " ) "} $text] " "]]
}
if {[dict size $entries] != [dict size $touched]} {
    utl::error FLW 100 "metal_eco: the routed DEFs hold [dict size $entries] of [dict size $touched] touched nets"
}

set box [wires_box $block $touched]
if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}
proc check_box {name} {
    global box work touched
    drt::check_drc -box $box -output_file $work/$name.rpt -marker_name $name
    # One marker a place: a rule can mark the same place more than once, and so can several rules.
    # Markers on one layer whose boxes come within 20 nm of each other are one place.
    set markers {}
    foreach marker [listed_markers $work/$name.rpt $touched] {
        lassign $marker rule layer xa ya xb yb
        set known 0
        foreach kept $markers {
            lassign $kept kept_rule kept_layer ka kb kc kd
            if {$layer eq $kept_layer && $xa <= $kc + 0.02 && $xb >= $ka - 0.02 && $ya <= $kd + 0.02 && $yb >= $kb - 0.02} {
                set known 1
            }
        }
        if {!$known} {
            lappend markers $marker
        }
    }
    return $markers
}

# The shapes of a wire's text on one layer: kind (segment, via or patch), box, the point that the text
# places it at, and a patch's offsets from that point
proc layer_shapes {name text layer_name} {
    global tech
    set shapes {}
    set layer ""
    set last ""
    foreach item [routing_items $name $text] {
        switch -- [lindex $item 0] {
            path {
                set layer [lindex $item 1]
                set last ""
            }
            point {
                # A point's extension is the wire's past it, half the width by default
                lassign $item kind x y extension
                set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
                if {$extension eq ""} {
                    set extension $half
                }
                if {$last ne "" && $layer eq $layer_name} {
                    lassign $last x_last y_last extension_last
                    if {$x == $x_last} {
                        lassign [expr {$y < $y_last ? [list $y $extension $y_last $extension_last] : [list $y_last $extension_last $y $extension]}] low low_extension high high_extension
                        set rect [list [expr {$x - $half}] [expr {$low - $low_extension}] [expr {$x + $half}] [expr {$high + $high_extension}]]
                    } else {
                        lassign [expr {$x < $x_last ? [list $x $extension $x_last $extension_last] : [list $x_last $extension_last $x $extension]}] low low_extension high high_extension
                        set rect [list [expr {$low - $low_extension}] [expr {$y - $half}] [expr {$high + $high_extension}] [expr {$y + $half}]]
                    }
                    lappend shapes [list segment $rect [list $x $y] {}]
                }
                set last [list $x $y $extension]
            }
            rect {
                lassign $item kind xa ya xb yb
                if {$layer eq $layer_name} {
                    lappend shapes [list patch [list [expr {$x + $xa}] [expr {$y + $ya}] [expr {$x + $xb}] [expr {$y + $yb}]] \
                        [list $x $y] [list $xa $ya $xb $yb]]
                }
            }
            via {
                set via [find_via [lindex $item 1]]
                if {$via eq "NULL"} {
                    utl::error FLW 102 "metal_eco: via [lindex $item 1] is in neither the technology nor the block"
                }
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getName] eq $layer_name} {
                        lappend shapes [list via [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]] [list $x $y] {}]
                    }
                }
            }
        }
    }
    return $shapes
}

# The edits of one marker, in order: net, the text to replace (empty to add), the new text, a label.
# Along the track, a touched shape whose end meets the marker's box is shortened (a patch only) to end
# 10 nm short of the far side of the box, or carried 3, 5, 10 or 20 nm past it.
proc marker_edits {marker} {
    global entries touched tech units
    lassign $marker rule layer_name xa ya xb yb sources
    set marked [lmap value [list $xa $ya $xb $yb] {expr {round($value * $units)}}]
    lassign $marked mx0 my0 mx1 my1
    set vertical [expr {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"}]
    set edits {}
    foreach name $sources {
        if {![dict exists $touched $name]} {
            continue
        }
        foreach shape [layer_shapes $name [dict get $entries $name] $layer_name] {
            lassign $shape kind rect point offsets
            lassign $rect x0 y0 x1 y1
            if {$x0 > $mx1 || $x1 < $mx0 || $y0 > $my1 || $y1 < $my0} {
                continue
            }
            lassign $point px py
            if {$vertical} {
                lassign [list $y0 $y1 $my0 $my1] low high marker_low marker_high
            } else {
                lassign [list $x0 $x1 $mx0 $mx1] low high marker_low marker_high
            }
            set spans {}
            if {$marker_low >= $high - 1} {
                if {$kind eq "patch"} {
                    lappend spans [list $low [expr {$marker_high - 10}] "shortened"]
                }
                foreach past {3 5 10 20} {
                    lappend spans [list $low [expr {$marker_high + $past}] "carried $past nm past"]
                }
            } elseif {$marker_high <= $low + 1} {
                if {$kind eq "patch"} {
                    lappend spans [list [expr {$marker_low + 10}] $high "shortened"]
                }
                foreach past {3 5 10 20} {
                    lappend spans [list [expr {$marker_low - $past}] $high "carried $past nm past"]
                }
            }
            foreach span $spans {
                lassign $span from to how
                if {$to <= $from} {
                    continue
                }
                if {$vertical} {
                    set new "NEW $layer_name ( $px $py ) RECT ( [expr {$x0 - $px}] [expr {$from - $py}] [expr {$x1 - $px}] [expr {$to - $py}] )"
                } else {
                    set new "NEW $layer_name ( $px $py ) RECT ( [expr {$from - $px}] [expr {$y0 - $py}] [expr {$to - $px}] [expr {$y1 - $py}] )"
                }
                set old [expr {$kind eq "patch" ? "NEW $layer_name ( $px $py ) RECT ( [join $offsets { }] )" : ""}]
                lappend edits [list $name $old $new "$kind of $name at ($px, $py) $how"]
            }
        }
    }
    return $edits
}

proc apply_edit {edit} {
    global entries block
    lassign $edit name old new label
    set text [dict get $entries $name]
    if {$old ne ""} {
        set at [string first $old $text]
        if {$at < 0} {
            utl::error FLW 103 "metal_eco: the $label is no longer in the wires"
        }
        set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
    } else {
        set end [string last ";" $text]
        set text "[string range $text 0 [expr {$end - 1}]] $new ;"
    }
    dict set entries $name $text
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    encode_routing $net $text
}

# The markers and the edit that each is at
set state_file $work/mend_state.txt
if {[file exists $state_file]} {
    set listing [open $state_file]
    set state [read $listing]
    close $listing
} else {
    set state {}
    foreach marker [check_box mend_start] {
        lappend state [list $marker 0]
    }
    puts "metal_eco: [llength $state] markers to mend"
}

# Apply each marker's edit
foreach entry $state {
    lassign $entry marker choice
    set edits [marker_edits $marker]
    if {$choice >= [llength $edits]} {
        utl::error FLW 104 "metal_eco: no edit left for [lindex $marker 0] on [lindex $marker 1] at ([lindex $marker 2], [lindex $marker 3]) between [join [lindex $marker 6] { and }] ([llength $edits] tried)"
    }
    set edit [lindex $edits $choice]
    puts "metal_eco: mend [lindex $marker 0] on [lindex $marker 1] at ([lindex $marker 2], [lindex $marker 3]): edit [expr {$choice + 1}] of [llength $edits], [lindex $edit 3]"
    apply_edit $edit
}

# Check, and move each marker that is still there to its next edit
set left [check_box mend_check]
set next {}
foreach entry $state {
    lassign $entry marker choice
    lassign $marker rule layer xa ya
    set still 0
    foreach found $left {
        if {abs([lindex $found 2] - $xa) < 1.0 && abs([lindex $found 3] - $ya) < 1.0} {
            set still 1
        }
    }
    lappend next [list $marker [expr {$choice + $still}]]
}
foreach found $left {
    lassign $found rule layer xa ya xb yb sources
    set near 0
    foreach entry $state {
        if {abs([lindex $entry 0 2] - $xa) < 1.0 && abs([lindex $entry 0 3] - $ya) < 1.0} {
            set near 1
        }
    }
    puts "metal_eco: [expr {$near ? "still" : "FAIL new"}] $rule on $layer at ($xa, $ya) between [join $sources { and }]"
    if {!$near} {
        utl::error FLW 105 "metal_eco: a marker away from every mended place"
    }
}
set listing [open $state_file w]
puts $listing $next
close $listing
if {[llength $left]} {
    puts "metal_eco: [llength $left] markers on touched nets after this try"
    exit
}
foreach category [$block getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
}
write_db $::env(METAL_ECO_OUTPUT)
write_def $work/routed_$::env(METAL_ECO_ROUND)_mend.def
puts "metal_eco: every marker mended, [llength $state] edits"
close [open $work/mended w]
