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

# Put a buffer at the centre of each group of early clock pins ({net pins} in a dict), ahead of
# those pins only, named PREFIX_N from the count given; return the count after them
proc buffer_leaf_groups {early buffer prefix added} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {net group} $early {
        set objects [lmap pin $group { get_pins $pin }]
        lassign [pin_centre $objects] x y
        insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins $objects \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name ${prefix}_$added -net_name ${prefix}_$added
        incr added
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
        set added [buffer_leaf_groups $early $buffer clock_skew_$pass $added]
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
    return $added
}

# Latency of each register clock pin of a clock at one corner, midway between early and late, in
# ps and keyed by the pin's name without escapes, and their mean. This is the mean arrival that the
# port budgets count from, measured by the helper that the sign-off SDC sources.
proc clock_latencies {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "clock_balance: no latency of $clock at corner $corner, only at [dict keys $means]"
    }
    set found [dict create]
    dict for {pin corners} $pins {
        dict set found [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
    return [list $found [expr {[dict get $means $corner] * 1e12}]]
}

# The input and output pins of a buffer
proc clock_buffer_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set input $iterm
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# Spread of the port registers about the clock's mean latency, in ps: {below above count}
proc port_register_spread {latency mean ports} {
    set below 0.0
    set above 0.0
    foreach pin $ports {
        set offset [expr {[dict get $latency $pin] - $mean}]
        set below [expr {min($below, $offset)}]
        set above [expr {max($above, $offset)}]
    }
    return [list $below $above [llength $ports]]
}

# Remove the named buffers, each found once, and take the routed wires off the nets that stay,
# which still end on the removed buffers, so that they are routed again. remove_buffers takes names,
# and with none that it finds it removes every buffer.
proc remove_named_buffers {names} {
    set block [ord::get_db_block]
    if {![llength $names] || [llength [get_cells $names]] != [llength $names]} {
        error "clock_balance: not every buffer named was found: $names"
    }
    set before [llength [$block getInsts]]
    set joined {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend joined [[$iterm getNet] getName]
            }
        }
    }
    remove_buffers {*}$names
    foreach name $joined {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$before - [llength [$block getInsts]] != [llength $names]} {
        error "clock_balance: remove_buffers took [expr {$before - [llength [$block getInsts]]}] cells for [llength $names] named"
    }
}

# Bring the port registers to the clock's mean latency, since the port budgets count from it and
# sign-off holds every port register to within 5% of the period of it. First take out delay
# buffers above port registers later than half the tolerance (the tree builder's delay chains and
# the balance buffers of the tree step), one for each branch in a pass and the one nearest them
# first, as long as no register below comes out more than three times the tolerance early.
# Removing a buffer moves every register below it earlier by its delay and the mean by their share
# of all registers; a buffer above so many registers that the mean moves by a picosecond or more is
# kept, since that moves the port registers on the gated trees, which have no delay buffers, late
# against the mean. Then delay the port registers earlier than half the tolerance, a leaf at a time.
proc centre_port_registers {clock corner port_pins buffer tolerance} {
    set block [ord::get_db_block]
    set ports [lmap pin $port_pins { string map {\\ {}} $pin }]
    set port [dict create]
    foreach pin $ports {
        dict set port $pin 1
    }
    set removed 0
    for {set pass 0} {$pass < 24} {incr pass} {
        lassign [clock_latencies $clock $corner] latency mean
        foreach pin $ports {
            if {![dict exists $latency $pin]} {
                error "clock_balance: port register $pin has no latency on $clock"
            }
        }
        lassign [port_register_spread $latency $mean $ports] below above count
        puts [format "clock_balance: pass %d, %d port registers from %.1f ps to %+.1f ps about a mean of %.1f ps" \
            $pass $count $below $above $mean]
        set registers [dict size $latency]
        set candidates {}
        foreach inst [$block getInsts] {
            if {![regexp {^(delaybuf_|clock_skew_|clock_balance_)} [$inst getName]]} {
                continue
            }
            lassign [clock_buffer_pins $inst] input output
            if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set sinks [lmap pin [clock_root_sinks [$output getNet]] { string map {\\ {}} $pin }]
            set below_ports [lmap pin $sinks { expr {[dict exists $port $pin] ? $pin : [continue]} }]
            if {![llength $below_ports]} {
                continue
            }
            set timed [llength [lmap pin $sinks { expr {[dict exists $latency $pin] ? $pin : [continue]} }]]
            set below [dict create]
            foreach pin $below_ports {
                dict set below $pin 1
            }
            # The buffer's late delay at the slow corner, taken back to midway by the 5% derate
            set name [$inst getName]
            set delay [expr {([get_property [get_pins $name/[[$output getMTerm] getName]] arrival_max_rise] \
                - [get_property [get_pins $name/[[$input getMTerm] getName]] arrival_max_rise]) / 1.05}]
            set shift [expr {$delay * $timed / $registers}]
            set latest -1e9
            set earliest 1e9
            foreach pin $below_ports {
                set offset [expr {[dict get $latency $pin] - $mean}]
                set latest [expr {max($latest, $offset)}]
                set earliest [expr {min($earliest, $offset)}]
            }
            if {$shift < 1.0 && $latest + $shift > $tolerance / 2.0 && $earliest + $shift - $delay >= -3.0 * $tolerance} {
                lappend candidates [list [format %.3f $latest] $timed $name $below_ports]
            }
        }
        # Take the candidate nearest the latest port registers of each branch (the latest first,
        # then the one with the fewest registers below it), and none whose port registers another
        # one taken has
        set taken [dict create]
        set chosen {}
        foreach candidate [lsort -real -decreasing -index 0 [lsort -integer -increasing -index 1 $candidates]] {
            lassign $candidate latest timed name below_ports
            set free 1
            foreach pin $below_ports {
                if {[dict exists $taken $pin]} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            foreach pin $below_ports {
                dict set taken $pin 1
            }
            lappend chosen $name
        }
        if {![llength $chosen]} {
            break
        }
        puts "clock_balance: removing [llength $chosen] delay buffers: $chosen"
        remove_named_buffers $chosen
        incr removed [llength $chosen]
    }

    # Delay the early port registers a leaf at a time
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        lassign [clock_latencies $clock $corner] latency mean
        set early [dict create]
        foreach pin $port_pins {
            if {[dict get $latency [string map {\\ {}} $pin]] < $mean - $tolerance / 2.0} {
                dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
            }
        }
        lassign [port_register_spread $latency $mean $ports] below above count
        puts [format "clock_balance: leaf pass %d, %d port registers from %.1f ps to %+.1f ps about a mean of %.1f ps, %d leaves early" \
            $pass $count $below $above $mean [dict size $early]]
        if {[dict size $early] == 0} {
            break
        }
        set added [buffer_leaf_groups $early $buffer clock_centre_$pass $added]
    }
    lassign [clock_latencies $clock $corner] latency mean
    lassign [port_register_spread $latency $mean $ports] below above count
    puts [format "clock_balance: %d delay buffers removed, %d added; %d port registers from %.1f ps to %+.1f ps about a mean of %.1f ps" \
        $removed $added $count $below $above $mean]
    return [list $removed $added]
}
