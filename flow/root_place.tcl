# Group root placement

source $::env(PROJECT_DIR)/flow/row_spans.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set group_count $::env(SCAN_GROUPS)

proc root_cell {group name} {
    set inst [[ord::get_db_block] findInst "g_root\\\[$group\\\].$name"]
    if {$inst eq "NULL"} {
        utl::error FLW 90 "root_place: no g_root\[$group\].$name"
    }
    return $inst
}

# Find the net that carries a port inside the block, behind its input buffer if it has one
proc port_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}

proc attach_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Remove a cell whose outputs nobody reads, then any driver left the same way
proc remove_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    return 0
                }
            }
            if {[llength [$net getBTerms]]} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    set removed 1
    foreach net [lsort -unique $inputs] {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
            incr removed [remove_unread [$driver getInst]]
        }
    }
    return $removed
}

# Rebuild each root mux as one cell
# Synthesis maps the four muxes onto AND and AO21 cells in common, so group 0 and the other groups
# reach clk_core through different cells and the AND cannot sit at four roots. Each group gets an
# AO22 of its own (clk_core with the inverted select, the shift clock with the select), so that
# every root has the same cell on its clk_core arc. The rebuild is made once, before the first
# global placement.
if {[$block findInst "g_root\\\[0\\\].u_root_mux"] eq "NULL"} {
    set mux_master [$db findMaster AO22x2_ASAP7_75t_R]
    set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
    set clock_net [port_net clk_core]
    set select_net [port_net scan_mode]
    set old_drivers {}
    for {set group 0} {$group < $group_count} {incr group} {
        set gate [root_cell $group u_root_gate.u_icg]
        set gate_clock [[$gate findITerm CLK] getNet]
        set old [$gate_clock getFirstOutput]
        if {$old eq "NULL"} {
            utl::error FLW 91 "root_place: nothing drives the clock of g_root\[$group\]"
        }
        lappend old_drivers [$old getInst]
        $old disconnect

        set inverter [odb::dbInst_create $block $inverter_master "g_root\\\[$group\\\].u_root_mux_select"]
        set select_low [odb::dbNet_create $block "g_root\\\[$group\\\].u_root_mux.select_low"]
        attach_pin $inverter A $select_net
        attach_pin $inverter Y $select_low

        set mux [odb::dbInst_create $block $mux_master "g_root\\\[$group\\\].u_root_mux"]
        attach_pin $mux A1 $clock_net
        attach_pin $mux A2 $select_low
        attach_pin $mux B1 [port_net shift_clk$group]
        attach_pin $mux B2 $select_net
        attach_pin $mux Y $gate_clock
    }
    set removed 0
    foreach inst [lsort -unique $old_drivers] {
        if {[$block findInst [$inst getName]] ne "NULL"} {
            incr removed [remove_unread $inst]
        }
    }
    puts "root_place: $group_count root muxes rebuilt as [$mux_master getName], $removed synthesized mux cells removed"
}

# Upsize the root gates and their tied-high copies alike
set strong_gate [$db findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[regexp {^g_root\[\d\]\.u_(root|always|always_branch)_gate\.u_icg$} [string map {\\ {}} [$inst getName]]]} {
        $inst swapMaster $strong_gate
    }
}

# List the flops and latches below a clock net, through buffers and clock gates
proc clock_flops {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[regexp {^(BUF|INV|HB|CKINV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Find each port channel and the bottom of the table row
set table_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
        continue
    }
    if {![regexp {port\[(\d)\]} [string map {\\ {}} [$inst getName]] -> port]} {
        utl::error FLW 92 "root_place: no lookup port number in [$inst getName]"
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set channel_left($port) [$box xMax]
    } else {
        set channel_right($port) [$box xMin]
    }
    set table_bottom [expr {min($table_bottom, [$box yMin])}]
}

# Collect each group's cells: the mux and its select, the gates, any other g_root cell, the copies
# of other groups' root gates on its mux, and the enable's driver
for {set group 0} {$group < $group_count} {incr group} {
    set mux [root_cell $group u_root_mux]
    set cells [list [root_cell $group u_root_mux_select] $mux [root_cell $group u_root_gate.u_icg] \
        [root_cell $group u_always_gate.u_icg]]
    foreach inst [$block getInsts] {
        if {[string first "g_root\[$group\]." [string map {\\ {}} [$inst getName]]] == 0 && $inst ni $cells} {
            lappend cells $inst
        }
    }

    # Scan insertion's copies of other groups' root gates on this group's mux sit in the same row
    foreach inst [$block getInsts] {
        if {[string match "scan_balance_root_gate_*_$group" [$inst getName]]} {
            lappend cells $inst
        }
    }
    set enable_driver [[[root_cell $group u_root_gate.u_icg] findITerm ENA] getNet]
    set enable_driver [$enable_driver getFirstOutput]
    if {$enable_driver ne "NULL"} {
        set driver [$enable_driver getInst]
        if {![string match TIE* [[$driver getMaster] getName]] && ![[$driver getMaster] isSequential] && $driver ni $cells} {
            lappend cells $driver
        }
    }
    set root_cells($group) $cells
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Place each group's cells in one row at its flops' centroid, held in the band below its channel
# Before the first global placement no flop is placed, and the cells go to the channel's middle,
# so that the placer puts the enable logic around them. The mux and gates are set FIRM, so that
# legalization moves the cells around them and the trunk can be laid out to fixed points.
row_spans_init
set row_height $::row_spans::height
for {set group 0} {$group < $group_count} {incr group} {
    set mux [root_cell $group u_root_mux]
    set cells $root_cells($group)
    set sinks [lmap inst [clock_flops [[$mux findITerm Y] getNet]] { expr {[$inst isPlaced] ? $inst : [continue]} }]
    set x 0.0
    set y 0.0
    foreach inst $sinks {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $sinks]} {
        set centre_x [expr {$x / [llength $sinks]}]
        set centre_y [expr {$y / [llength $sinks]}]
    } else {
        set centre_x [expr {($channel_left($group) + $channel_right($group)) / 2.0}]
        set centre_y $table_bottom
    }
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }

    # Hold the point inside the channel's width and below the table row's halo
    set margin [expr {2 * $units}]
    set low_x [expr {$channel_left($group) + $margin + $width / 2}]
    set high_x [expr {$channel_right($group) - $margin - $width / 2}]
    set place_x [expr {round(min(max($centre_x, $low_x), $high_x))}]
    set place_y [expr {round(min($centre_y, $table_bottom - $margin - 3 * $row_height))}]
    lassign [place_fixed $cells $place_x $place_y] left bottom

    # Free the select inverter and the enable's cells once the flops are placed, since repair may
    # resize them and legalization must then move them. Through the first global placement they stay
    # fixed in the row, so that the placer builds the enable's logic cone around them: left free, it
    # took the enable driver of g_root[0] elsewhere and an AND3 of the cone 60 um east, and the
    # enable fell from +140.3 to -13.6 ps at placement.
    if {[llength $sinks]} {
        foreach inst $cells {
            if {$inst ne $mux && ![string match *_gate.u_icg [$inst getName]] &&
                    ![string match scan_balance_root_gate_* [$inst getName]]} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    puts [format "root_place: g_root\[%d\], %d flops centred at (%.1f, %.1f) um, %d cells placed at (%.1f, %.1f) um" \
        $group [llength $sinks] [expr {$centre_x / $units}] [expr {$centre_y / $units}] [llength $cells] \
        [expr {$left / double($units)}] [expr {$bottom / double($units)}]]
}
