# Cunner-ILM metal ECO: procedures that the stage's sessions share

# Names listed one a line, as a dict of flags
proc read_names {file_name} {
    set names [dict create]
    set listing [open $file_name]
    while {[gets $listing name] >= 0} {
        dict set names $name 1
    }
    close $listing
    return $names
}

# The listed nets' entries in a DEF's NETS section, each as one line of text
proc net_entries {def_file listed} {
    set entries [dict create]
    set routed [open $def_file]
    set in_nets 0
    set current ""
    while {[gets $routed line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set current [expr {[dict exists $listed $name] ? $name : ""}]
        }
        if {$current ne ""} {
            dict append entries $current " $line"
        }
    }
    close $routed
    return $entries
}

# Box around every listed net's wires, 2 um wider on each side
proc wires_box {block listed} {
    set box {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    dict for {name flag} $listed {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set paths [odb::new_dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {$box eq ""} {
                    set box $corners
                } else {
                    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
                }
            }
        }
        odb::delete_dbWirePathItr $paths
    }
    if {$box eq ""} {
        utl::error FLW 106 "metal_eco: no touched net has wires to check"
    }
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# The markers of a check_drc report that name a listed net: rule, layer, box in um and the nets named
proc listed_markers {report_file listed} {
    set found {}
    set report [open $report_file]
    set rule ""
    set sources {}
    while {[gets $report line] >= 0} {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> rule]} {
            set sources {}
        } elseif {[regexp {^srcs: (.*)$} $line -> text]} {
            set sources [lmap source $text {regsub {^net:} $source {}}]
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> xa ya xb yb layer]} {
            set ours [lmap source $sources {expr {[dict exists $listed $source] ? $source : [continue]}}]
            if {[llength $ours]} {
                lappend found [list $rule $layer $xa $ya $xb $yb $sources]
            }
        } elseif {$line ne ""} {
            close $report
            utl::error FLW 99 "metal_eco: unparsed line in [file tail $report_file]: $line"
        }
    }
    close $report
    return $found
}

# The routing of a DEF net entry as items: {path LAYER}, {point X Y EXTENSION}, {via NAME} and
# {rect XA YA XB YB}, with each NEW starting a path of its own, as the DEF reader takes it. A point's "*"
# repeats the coordinate before it, and its extension is empty unless the entry gives one.
proc routing_items {name text} {
    set start [lsearch -regexp $text {^(ROUTED|FIXED|COVER)$}]
    if {$start < 0} {
        return {}
    }
    set tokens [lrange $text [expr {$start + 1}] end]
    set items {}
    set x 0
    set y 0
    set index 0
    set count [llength $tokens]
    set new_path 1
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$new_path} {
            lappend items [list path $token]
            set new_path 0
            incr index
            continue
        }
        switch -- $token {
            NEW {
                set new_path 1
                incr index
            }
            ( {
                set close [lsearch -start $index $tokens )]
                set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                lappend items [list point $x $y [lindex $values 2]]
                set index [expr {$close + 1}]
            }
            RECT {
                lappend items [list rect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]]
                incr index 7
            }
            ; - + {
                break
            }
            default {
                if {[regexp {^(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL|SHIELD)$} $token]} {
                    utl::error FLW 94 "metal_eco: $token in $name is not handled"
                }
                lappend items [list via $token]
                incr index
            }
        }
    }
    return $items
}

# A via of the technology or of the block, by name
proc find_via {name} {
    global tech block
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        set via [$block findVia $name]
    }
    return $via
}

# Encode one entry's routing as the DEF reader does
proc encode_routing {net text} {
    global tech
    set items [routing_items [$net getName] $text]
    if {![llength $items]} {
        return 0
    }
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        switch -- [lindex $item 0] {
            path {
                set layer [$tech findLayer [lindex $item 1]]
                if {$layer eq "NULL"} {
                    utl::error FLW 93 "metal_eco: unknown layer [lindex $item 1] in [$net getName]"
                }
                set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
                if {$layer_rule ne "NULL"} {
                    $encoder newPath $layer ROUTED $layer_rule
                } else {
                    $encoder newPath $layer ROUTED
                }
            }
            point {
                lassign $item kind x y extension
                if {$extension ne ""} {
                    $encoder addPoint $x $y $extension
                } else {
                    $encoder addPoint $x $y
                }
            }
            rect {
                $encoder addRect {*}[lrange $item 1 4]
            }
            via {
                set name [lindex $item 1]
                set tech_via [$tech findVia $name]
                if {$tech_via ne "NULL"} {
                    $encoder addTechVia $tech_via
                } else {
                    set via [find_via $name]
                    if {$via eq "NULL"} {
                        utl::error FLW 95 "metal_eco: via $name in [$net getName] is in neither the technology nor the block"
                    }
                    $encoder addVia $via
                }
            }
        }
    }
    $encoder end
    return 1
}
