# Clock tree picture

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scale $::env(PICTURE_SCALE)
set die [$block getDieArea]

proc pixels {xa ya xb yb} {
    global die units scale
    set top [$die yMax]
    return [format "%d,%d %d,%d" [expr {round(($xa - [$die xMin]) * $scale / $units)}] \
        [expr {round(($top - $yb) * $scale / $units)}] [expr {round(($xb - [$die xMin]) * $scale / $units)}] \
        [expr {round(($top - $ya) * $scale / $units)}]]
}

# Name the group of a root cell: a g_root cell, or scan balancing's copy of a root gate on the
# receiving group's mux (scan_balance_root_gate_DONOR_RECEIVER)
proc group_of {inst} {
    if {[regexp {g_root\\?\[(\d+)\\?\]} [$inst getName] all group]} {
        return $group
    }
    if {[regexp {^scan_balance_root_gate_\d+_(\d+)$} [$inst getName] all group]} {
        return $group
    }
    return ""
}

proc wire_shapes {net} {
    set shapes {}
    if {[$net getWire] eq "NULL"} {
        return $shapes
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    return $shapes
}

# Walk the network from the pin, through buffers, muxes and gates, to the registers and macros
set bterm [$block findBTerm clk_core]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "picture: FAIL no clk_core net"
    exit 1
}
set queue [list [list [$bterm getNet] trunk]]
set seen [dict create]
set nets {}
set cells {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net owner
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    lappend nets [list $net $owner]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
            continue
        }
        set group [group_of $inst]
        set next [expr {$owner eq "trunk" && $group ne "" ? $group : $owner}]
        if {[string match ICG* [$master getName]]} {
            lappend cells [list $inst $next [expr {$group ne "" ? "root" : "branch"}]]
        } elseif {$group ne "" && $owner eq "trunk"} {
            lappend cells [list $inst $next root]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $next]
            }
        }
    }
}

# Write the drawing
set width [expr {round([$die dx] * $scale / $units)}]
set height [expr {round([$die dy] * $scale / $units)}]
set draw [open $::env(PICTURE_DRAW) w]
puts $draw "viewbox 0 0 $width $height"
puts $draw "fill white\nrectangle 0,0 $width,$height"
puts $draw "fill none\nstroke #b0b0b0\nstroke-width 2"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $draw "rectangle [pixels [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
}

# Draw the group trees under the trunk
set colours {trunk #000000 0 #2060ff 1 #00a040 2 #e02020 3 #a020c0}
set counts [dict create]
foreach owner {0 1 2 3 trunk} {
    set colour [dict get $colours $owner]
    puts $draw "fill $colour\nstroke $colour\nstroke-width [expr {$owner eq "trunk" ? 2 : 1}]"
    foreach item $nets {
        lassign $item net net_owner
        if {$net_owner ne $owner} {
            continue
        }
        dict incr counts $owner
        foreach shape [wire_shapes $net] {
            puts $draw "rectangle [pixels {*}$shape]"
        }
    }
}

# Mark the muxes and root gates large, the branch gates small
foreach item $cells {
    lassign $item inst owner kind
    set box [$inst getBBox]
    set grow [expr {($kind eq "root" ? 3 : 1) * $units}]
    puts $draw "fill [dict get $colours $owner]\nstroke #000000\nstroke-width 1"
    puts $draw "rectangle [pixels [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]"
}
close $draw
foreach owner {trunk 0 1 2 3} {
    if {![dict exists $counts $owner]} {
        puts "picture: FAIL no clock net of the [expr {$owner eq "trunk" ? "trunk" : "group $owner tree"}]"
        exit 1
    }
}
puts "picture: [llength $nets] clock nets (trunk [dict get $counts trunk], groups [join [lmap group {0 1 2 3} {dict get $counts $group}] {, }]), [llength $cells] muxes and gates"
