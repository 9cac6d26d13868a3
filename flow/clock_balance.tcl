# Clock root balancing

# The root muxes split each clock into trees that the tree builder balances one at a time, so the
# trees of one clock are matched here after the build, with buffers at the early roots.

# Find the centre of a list of pins in database units
proc pin_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# List the cells at the lookup and update ports, keyed by unescaped name
proc port_register_cells {} {
    set cells [dict create]
    set port_inputs [get_ports {lookup_valid* lookup_offset* update_valid update_data*}]
    set port_outputs [get_ports {lookup_result_* update_ready update_status*}]
    foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
            [get_fanin -to $port_outputs -startpoints_only -flat]] {
        dict set cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
    return $cells
}

# List the clock pins of those cells below the roots of a clock port
proc port_register_pins {port cells} {
    set pins {}
    foreach root [clock_roots $port] {
        foreach pin [clock_root_sinks $root] {
            if {[dict exists $cells [string map {\\ {}} [lindex [split $pin /] 0]]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Classify a master for the walk through the clock network
proc clock_walk_kind {master} {
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} $name]} {
        return sink
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
        return buffer
    }
    return gate
}

# Find the roots that a clock port feeds: the outputs of the last gates (the muxes) above the trees
proc clock_roots {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_balance: no clock port $port"
    }
    set roots {}
    set queue [list [list [$bterm getNet] ""]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net root
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set kind [clock_walk_kind [$inst getMaster]]
            if {$kind eq "sink"} {
                if {$root ne "" && $root ni $roots} {
                    lappend roots $root
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    set next_root [expr {$kind eq "gate" ? [$output getNet] : $root}]
                    lappend queue [list [$output getNet] $next_root]
                }
            }
        }
    }
    return $roots
}

# List the register clock pins below a root, through buffers and clock gates
proc clock_root_sinks {root} {
    set pins {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {![$master isBlock]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Average the slow arrival over a list of pins
proc clock_mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delay the early roots of each clock port until their means are within tolerance of the latest.
# Sinks of a root are measured only where their cell is a key of the filter, with names unescaped,
# when a filter is given. With estimate 0 the wires keep their extracted parasitics, and a new net
# between a buffer and its driver is taken as having none.
proc balance_clock_roots {ports buffer tolerance {filter {}} {estimate 1}} {
    set master [[ord::get_db] findMaster $buffer]
    set added 0
    foreach port $ports {
        set roots [clock_roots $port]
        if {[llength $roots] < 2} {
            puts "clock_balance: $port feeds [llength $roots] root, nothing to balance"
            continue
        }
        set measured [dict create]
        foreach root $roots {
            set pins [clock_root_sinks $root]
            if {[llength $filter]} {
                set pins [lmap pin $pins { expr {[dict exists $filter [string map {\\ {}} [lindex [split $pin /] 0]]] ? $pin : [continue]} }]
            }
            if {[llength $pins]} {
                dict set measured $root $pins
            }
        }
        set means [dict create]
        dict for {root pins} $measured {
            dict set means $root [clock_mean_arrival $pins]
            puts [format "clock_balance: %s root %s, %d sinks, mean arrival %.1f ps" $port [$root getName] \
                [llength $pins] [dict get $means $root]]
        }
        set target [tcl::mathfunc::max {*}[dict values $means]]
        dict for {root pins} $measured {
            # Each buffer goes between the root's driver and the previous one.
            set count 0
            set net $root
            while {[clock_mean_arrival $pins] < $target - $tolerance && $count < 16} {
                set name "clock_balance_[regsub -all {[^A-Za-z0-9_]} [$root getName] _]_$count"
                set driver [$net getFirstOutput]
                set location [[$driver getInst] getLocation]
                insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -buffer_name $name \
                    -net_name ${name}_clock -location [list [expr {[lindex $location 0] / 1000.0}] \
                    [expr {[lindex $location 1] / 1000.0}]]
                if {$estimate} {
                    estimate_parasitics -placement
                }
                incr count
                incr added
            }
            puts [format "clock_balance: %s root %s, %d buffers, mean arrival %.1f ps against %.1f ps" $port \
                [$root getName] $count [clock_mean_arrival $pins] $target]
        }
    }
    return $added
}

# Delay the early port registers, a leaf at a time, until every one is within the target of the
# mean arrival of all of them. Only early pins move, so a late one is reached by raising the mean.
proc balance_port_registers {pins buffer target {estimate 1}} {
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set mean [clock_mean_arrival $pins]
        set latest 0.0
        foreach pin $pins {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin $pin
            }
        }

        # Take the pins below the target, and while the latest is beyond it, every pin far enough
        # below the mean to raise the mean towards it
        set threshold [expr {min($mean, max($mean - $target, $latest - 2 * $target))}]
        set early [dict create]
        foreach pin $pins {
            if {[get_property [get_pins $pin] arrival_max_rise] < $threshold} {
                dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
            }
        }
        puts [format "clock_balance: pass %d, port registers from %.1f ps below to %.1f ps above a mean of %.1f ps, %d leaves early" \
            $pass [expr {$mean - [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]]}] \
            [expr {$latest - $mean}] $mean [dict size $early]]
        puts "clock_balance: latest port register $latest_pin"
        if {[dict size $early] == 0} {
            break
        }
        dict for {net group} $early {
            set objects [lmap pin $group { get_pins $pin }]
            set units [[ord::get_db_block] getDbUnitsPerMicron]
            lassign [pin_centre $objects] x y
            insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins $objects \
                -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                -buffer_name clock_skew_${pass}_$added -net_name clock_skew_${pass}_$added
            incr added
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
    return $added
}
