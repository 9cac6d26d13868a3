# Power by unit and class

set run $::env(POWER_RUN)
set scene [sta::cmd_scene]
set breakdown_file $::env(POWER_BREAKDOWN)

proc is_register {master_name} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc is_clock_gate {master_name} {
    return [string match ICG* $master_name]
}

# Name the unit of a hierarchical name
# The ports' generate prefix is dropped so that the four copies of a unit share one row.
proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    regsub {^g_\w+\[\d+\]\.} $name {} name
    if {[regexp {^(u_\w+)\.} $name -> unit]} {
        if {$unit in {u_root_mux u_register_root_mux}} {
            return clock_root
        }
        return $unit
    }
    return ""
}

# Return the toggle density of each pin of an instance, by pin name
proc pin_densities {sta_inst} {
    set densities [dict create]
    foreach pin [get_pins -of_objects $sta_inst] {
        dict set densities [get_property $pin lib_pin_name] [lindex [get_property $pin activity] 0]
    }
    return $densities
}

# Attribute a cell by its own name, the name of its output net, or its nearest named neighbour
# Loads are searched before drivers, so that logic goes with the registers it feeds, and nets of
# more than 64 pins (resets, scan enable) are skipped.
proc unit_of_cell {start} {
    set unit [unit_of_name [$start getName]]
    if {$unit ne ""} {
        return [list $unit name]
    }
    foreach iterm [$start getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set unit [unit_of_name [[$iterm getNet] getName]]
            if {$unit ne ""} {
                return [list $unit net]
            }
        }
    }

    set seen [dict create $start 1]
    set frontier [list $start]
    for {set depth 0} {$depth < 24 && [llength $frontier] > 0} {incr depth} {
        set drivers {}
        set loads {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $seen $neighbour]} {
                        continue
                    }
                    dict set seen $neighbour 1
                    if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                        lappend drivers $neighbour
                    } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                        lappend loads $neighbour
                    }
                }
            }
        }
        foreach inst [concat $loads $drivers] {
            set unit [unit_of_name [$inst getName]]
            if {$unit ne ""} {
                return [list $unit neighbour]
            }
        }
        set frontier [concat $loads $drivers]
    }
    return {unattributed none}
}

# Trace the clock trees from the sources of the mode's clocks
# Every cell between a source and the register, latch, gate and macro clock pins belongs to the
# tree, and its owner is the unit of the nearest clock gate above it, or clock_root.
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            puts "$check: FAIL the source of clock [get_name $clock] is not a connected port"
            exit 2
        }
        lappend pending [list [$bterm getNet] clock_root]
    }
}
array unset clock_owner
set gate_list {}
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net owner
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [is_register $master_name] || [info exists clock_owner($inst)]} {
            continue
        }
        if {[is_clock_gate $master_name] && [$iterm getMTerm] ne [$master findMTerm CLK]} {
            continue
        }
        set next_owner $owner
        if {[is_clock_gate $master_name]} {
            set next_owner [unit_of_name [$inst getName]]

            # Copies of a branch gate made at scan insertion share the enable net of the gate they
            # copy, or else go with the registers they clock.
            if {$next_owner eq ""} {
                foreach peer [[[$inst findITerm ENA] getNet] getITerms] {
                    set peer_unit [unit_of_name [[$peer getInst] getName]]
                    if {[is_clock_gate [[[$peer getInst] getMaster] getName]] && $peer_unit ne ""} {
                        set next_owner $peer_unit
                        break
                    }
                }
            }
            if {$next_owner eq ""} {
                set next_owner [lindex [unit_of_cell $inst] 0]
            }
            lappend gate_list $inst
        }
        set clock_owner($inst) $next_owner
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $next_owner]
            }
        }
    }
}
puts "$check: [array size clock_owner] clock tree cells behind [llength $gate_list] clock gates"

# Sum the power of every cell by unit and class
set classes {clock sequential combinational}
array unset sums
array unset registers
array unset tree
set top {}
array set attributed {name 0 net 0 neighbour 0 none 0}
foreach sta_inst [get_cells *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set sta_of($inst) $sta_inst
    if {[info exists clock_owner($inst)]} {
        set class clock
        set unit $clock_owner($inst)
    } else {
        set class [expr {[is_register $master_name] ? "sequential" : "combinational"}]
        lassign [unit_of_cell $inst] unit source
        incr attributed($source)
    }
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
    foreach key [list "$unit $class" "all $class"] {
        if {![info exists sums($key)]} {
            set sums($key) {0 0 0}
        }
        lassign $sums($key) sum_internal sum_switching sum_leakage
        set sums($key) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
            [expr {$sum_leakage + $leakage}]]
    }
    lappend top [list $total $unit $class [$inst getName]]

    # Sort the tree cells by the step of the flow that named them
    if {$class eq "clock"} {
        if {![regexp {^(clkbuf|delaybuf|clkload|scan_balance_gate)} [$inst getName] -> kind]} {
            set kind [expr {[is_clock_gate $master_name] ? "gate" : "other"}]
        }
        set key [list $unit $kind]
        if {![info exists tree($key)]} {
            set tree($key) {0 0}
        }
        lassign $tree($key) count power
        set tree($key) [list [incr count] [expr {$power + $total}]]
    }

    # Count the registers whose clock toggles and those whose output toggles
    if {$class eq "sequential"} {
        if {![info exists registers($unit)]} {
            set registers($unit) {0 0 0 0}
        }
        lassign $registers($unit) count clocked toggling clocked_internal
        incr count
        set densities [pin_densities $sta_inst]
        if {[dict get $densities CLK] > 0} {
            incr clocked
            set clocked_internal [expr {$clocked_internal + $internal}]
        }
        foreach output {QN Q} {
            if {[dict exists $densities $output] && [dict get $densities $output] > 0} {
                incr toggling
                break
            }
        }
        set registers($unit) [list $count $clocked $toggling $clocked_internal]
    }
}
puts "$check: cells outside the clock trees attributed by their name $attributed(name), output net $attributed(net),\
 neighbours $attributed(neighbour), not at all $attributed(none)"

# Check the sums against the design totals
# OpenSTA adds up the design in single precision, so that the sums may differ in the fourth digit.
# The design total also charges the switching of the nets that the input ports drive, to the
# combinational class, so that one figure may exceed the cell sum and is kept as input_ports.
set offsets {clock 12 sequential 4 combinational 8}
foreach class $classes {
    set first [dict get $offsets $class]
    set design [lrange $figures $first [expr {$first + 2}]]
    foreach summed $sums(all $class) reported $design kind {internal switching leakage} {
        set tolerance [expr {1e-9 + 1e-3 * abs($reported)}]
        if {$class eq "combinational" && $kind eq "switching" && $reported - $summed > -$tolerance} {
            set sums([list input_ports combinational]) [list 0 [expr {max(0.0, $reported - $summed)}] 0]
            continue
        }
        if {abs($summed - $reported) > $tolerance} {
            puts "$check: FAIL $class $kind power sums to $summed W over the cells, the design reports $reported W"
            exit 2
        }
    }
}
puts "$check: cell sums match the design totals of every class"

# Write the breakdown
set stream [open $breakdown_file w]
foreach key [lsort [array names sums]] {
    lassign $key unit class
    if {$unit ne "all"} {
        puts $stream [format "CELLS %s %s %.6e %.6e %.6e" $unit $class {*}$sums($key)]
    }
}
foreach unit [lsort [array names registers]] {
    lassign $registers($unit) count clocked toggling clocked_internal
    puts $stream [format "REGISTERS %s %d %d %d %.6e" $unit $count $clocked $toggling $clocked_internal]
}
foreach key [lsort [array names tree]] {
    puts $stream [format "TREE %s %s %d %.6e" {*}$key {*}$tree($key)]
}
foreach gate $gate_list {
    set densities [pin_densities $sta_of($gate)]
    puts $stream [format "GATE %s %s %.6e %.6e" $clock_owner($gate) [$gate getName] [dict get $densities CLK] \
        [dict get $densities GCLK]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $top] 0 19] {
    lassign $entry total unit class name
    puts $stream [format "TOP %s %s %.6e %s" $unit $class $total $name]
}
puts $stream "END $run"
close $stream
puts "$check: breakdown of the $run window in $breakdown_file"
