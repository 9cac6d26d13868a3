# Spare cells

# ORFS sources this file inside a procedure, so the names that the procedures share are global.
global block blocked branch_of rows_at row_height site_width
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $units)}]
set reach [expr {round($::env(SPARE_REACH) * $units)}]

# One cluster: the cells in the order they stand in the row, tie cell first
set spare_cells {
    tie TIELOx1
    nand NAND2x1
    nor NOR2x1
    inv0 INVx2
    inv1 INVx2
    aoi AOI21x1
    oai OAI21x1
    xor XOR2x1
    buf BUFx8
    flop0 SDFHx1
    flop1 SDFHx1
}
set flavour $::env(SPARE_FLAVOUR)
set strip_width 0
foreach {role cell} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        utl::error FLW 80 "spare_insert: no master ${cell}_ASAP7_75t_$flavour"
    }
    set spare_master($role) $master
    incr strip_width [$master getWidth]
}

# Collect the registers, and the branch gates that clock them
# A branch gate is a clock gate on a clk_core root that drives registers. The SRAM gates (ICGx4,
# driving a macro alone) and the register front end's gate, on clk_reg, are not branches, and
# neither are the root gates nor the tied-high gates of the always-on registers, since a spare
# flop there would clock at idle.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    lappend registers $inst
}
set branch_of [dict create]
foreach inst $registers {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        continue
    }
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set gate [$driver getInst]
    set gate_name [string map {\\ {}} [$gate getName]]
    if {![string match ICGx1_* [[$gate getMaster] getName]] || [string match u_reg_frontend* $gate_name] ||
        [string match g_root* $gate_name] || [string match *.u_always_gate.* $gate_name]} {
        continue
    }
    dict set branch_of $inst $clock
}
puts "spare_insert: [llength $registers] registers, [dict size $branch_of] behind a branch gate"

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Seed a cluster at the register centre of each grid tile that holds registers
set core [$block getCoreArea]
foreach inst $registers {
    lassign [center_of $inst] x y
    set tile "[expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]"
    lappend tile_members($tile) [list $x $y]
}
set sites {}
foreach tile [lsort [array names tile_members]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $tile_members($tile) {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $tile_members($tile)]
    lappend sites [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
puts "spare_insert: [llength $sites] tiles of [expr {$pitch / double($units)}] um hold registers"

# Add a cluster at the farthest register until every register is within reach
proc nearest_distance {x y sites} {
    set best inf
    foreach site $sites {
        set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc farthest_register {registers sites} {
    set worst 0.0
    set worst_point {}
    set worst_inst ""
    foreach inst $registers {
        lassign [center_of $inst] x y
        set distance [nearest_distance $x $y $sites]
        if {$distance > $worst} {
            set worst $distance
            set worst_point [list $x $y]
            set worst_inst $inst
        }
    }
    return [list $worst $worst_point $worst_inst]
}

# Find the free span nearest a point in the rows, clear of fixed cells and of earlier clusters
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows_at([$box yMin]) $row
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        lappend blocked($y) [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        lappend blocked($y) [list [$box xMin] [$box xMax]]
    }
}

proc span_in_row {row x width} {
    global blocked site_width
    set box [$row getBBox]
    set y [$box yMin]
    set taken [expr {[info exists blocked($y)] ? $blocked($y) : {}}]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                continue
            }
            set clear 1
            foreach span $taken {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return ""
}

proc place_cluster {x y width} {
    global rows_at row_height block
    set core [$block getCoreArea]
    set base [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    for {set step 0} {$step < 40} {incr step} {
        foreach row_y [list [expr {$base + $step * $row_height}] [expr {$base - $step * $row_height}]] {
            if {![info exists rows_at($row_y)]} {
                continue
            }
            foreach row $rows_at($row_y) {
                set found [span_in_row $row $x $width]
                if {$found ne ""} {
                    return [list $row $found]
                }
            }
        }
    }
    return ""
}

# Create and place the clusters
proc nearest_branch {x y} {
    global branch_of
    set best inf
    set found "NULL"
    dict for {inst clock} $branch_of {
        lassign [center_of $inst] ix iy
        set distance [expr {hypot($x - $ix, $y - $iy)}]
        if {$distance < $best} {
            set best $distance
            set found $clock
        }
    }
    return $found
}

set placed_sites {}
set cluster 0
set pending $sites
set reached $registers
set last_farthest ""
while {1} {
    foreach site $pending {
        lassign $site x y
        set spot [place_cluster $x $y $strip_width]
        if {$spot eq ""} {
            puts "spare_insert: no free row span near ([expr {$x / double($units)}], [expr {$y / double($units)}])"
            continue
        }
        lassign $spot row cursor
        set row_y [[$row getBBox] yMin]
        lappend blocked($row_y) [list $cursor [expr {$cursor + $strip_width}]]

        # Tie every input low, and clock the flops from the nearest unit's branch
        set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
        set clock [nearest_branch $x $y]
        if {$clock eq "NULL"} {
            utl::error FLW 82 "spare_insert: no branch gate for cluster $cluster"
        }
        foreach {role cell} $spare_cells {
            set inst [odb::dbInst_create $block $spare_master($role) "spare_${cluster}_$role"]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [$spare_master($role) getWidth]
            foreach iterm [$inst getITerms] {
                if {$role eq "tie"} {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
        lappend placed_sites [list [expr {$cursor - $strip_width / 2}] [expr {$row_y + $row_height / 2}]]
        incr cluster
    }
    lassign [farthest_register $reached $placed_sites] worst point farthest
    if {$worst <= $reach} {
        break
    }

    # Leave to legalization a register that no cluster could be added to reach
    # Global placement can leave a register over a macro, out of reach of every row, and the loop
    # would then add clusters until the rows around it are full. Legalization moves it to a row.
    if {$farthest eq $last_farthest} {
        puts "spare_insert: [$farthest getName] is out of reach of every row and is left to legalization"
        set reached [lsearch -all -inline -not -exact $reached $farthest]
        set pending {}
        continue
    }
    set last_farthest $farthest
    set pending [list $point]
}

# Join the supplies, then keep repair away from the gates and their tie nets
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare_insert: $cluster clusters of [expr {[llength $spare_cells] / 2}] cells, [expr {$cluster * [llength $spare_cells] / 2}] cells"
puts [format "spare_insert: farthest register %.1f um from a cluster" [expr {$worst / double($units)}]]
