# Clock trunk

source $::env(PROJECT_DIR)/flow/row_spans.tcl

proc trunk_muxes {} {
    set block [ord::get_db_block]
    set muxes {}
    for {set group 0} {$group < $::env(SCAN_GROUPS)} {incr group} {
        set mux [$block findInst "g_root\\\[$group\\\].u_root_mux"]
        if {$mux eq "NULL"} {
            error "clock_trunk: no root mux g_root\[$group\].u_root_mux"
        }
        lappend muxes $mux
    }
    return $muxes
}

proc trunk_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take out the tree builder's buffers between the clk_core pin and the muxes, and join the muxes to
# the pin's net
# The builder matches the groups there with delay buffers, which the trunk replaces. The edits go
# through the timer's network commands, which keep the estimated parasitics in step.
proc clear_trunk {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk_core] getNet]
    set buffers {}
    set nets {}
    set queue [list $port_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                        lappend nets [[$output getNet] getName]
                    }
                }
            }
        }
    }
    foreach net $nets {
        foreach iterm [[$block findNet $net] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [$inst getName] ni $buffers && ![string match g_root* [string map {\\ {}} [$inst getName]]]} {
                error "clock_trunk: [$inst getName] hangs on the tree builder's trunk net $net"
            }
        }
    }
    foreach mux [trunk_muxes] {
        set pin [get_pins [$mux getName]/A1]
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin [get_nets [$port_net getName]] $pin
    }
    foreach name $buffers {
        delete_instance [get_cells $name]
    }
    foreach net $nets {
        delete_net [get_nets $net]
    }
    estimate_parasitics -placement
    puts "clock_trunk: [llength $buffers] buffers of the tree builder's trunk removed"
    return [llength $buffers]
}

# Insert a trunk buffer ahead of some pins, fixed at the free span nearest a point in dbu
proc trunk_buffer {name master net loads x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net $net -load_pins $loads \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name $name]]
    place_fixed $inst $x $y
    return $inst
}

proc input_pin {inst} {
    return [get_pins [$inst getName]/A]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_nets [[$iterm getNet] getName]]
        }
    }
}

# Lay the trunk from the loads back to the pin
proc build_trunk {master feed_length} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    clear_trunk
    row_spans_init
    set port_net [get_nets [[[$block findBTerm clk_core] getNet] getName]]
    lassign [trunk_muxes] mux0 mux1 mux2 mux3

    # Place each arm buffer midway between the two muxes it feeds
    set arms {}
    foreach {name first second} [list clock_trunk_west $mux0 $mux1 clock_trunk_east $mux2 $mux3] {
        lassign [trunk_centre $first] x0 y0
        lassign [trunk_centre $second] x1 y1
        set loads [list [get_pins [$first getName]/A1] [get_pins [$second getName]/A1]]
        lappend arms [trunk_buffer $name $master $port_net $loads [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }

    # Place the split buffer midway between the arm buffers
    lassign [trunk_centre [lindex $arms 0]] x0 y0
    lassign [trunk_centre [lindex $arms 1]] x1 y1
    set split_x [expr {($x0 + $x1) / 2}]
    set split_y [expr {($y0 + $y1) / 2}]
    set split [trunk_buffer clock_trunk_split $master $port_net [lmap arm $arms { input_pin $arm }] $split_x $split_y]

    # Feed the split point from the pin along a straight run up from the pin and across, a buffer at
    # most feed_length apart
    set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [[$block getCoreArea] yMin]
    lassign [trunk_centre $split] split_x split_y
    set run [expr {abs($split_y - $pin_y) + abs($split_x - $pin_x)}]
    set steps [expr {int(ceil(double($run) / ($feed_length * $units)))}]
    set next $split
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$run * double($steps - $step) / $steps}]
        if {$along <= abs($split_y - $pin_y)} {
            set x $pin_x
            set y [expr {$pin_y + round($along)}]
        } else {
            set x [expr {round($pin_x + ($split_x - $pin_x) * ($along - abs($split_y - $pin_y)) / abs($split_x - $pin_x))}]
            set y $split_y
        }
        set next [trunk_buffer clock_trunk_feed_$step $master $port_net [list [input_pin $next]] $x $y]
    }
    set head [trunk_buffer clock_trunk_pin $master $port_net [list [input_pin $next]] $pin_x $pin_y]
    estimate_parasitics -placement
    puts [format "clock_trunk: trunk of %d buffers, %.1f um from the pin to the split, arms to (%.1f, %.1f) and (%.1f, %.1f) um" \
        [expr {$steps + 3}] [expr {double($run) / $units}] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
        [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
    return $head
}

# Give the arrival of clk_core at each mux's clk_core pin at the slow corner, in ps
proc trunk_arrivals {} {
    set found {}
    foreach mux [trunk_muxes] {
        lappend found [get_property [get_pins [$mux getName]/A1] arrival_max_rise]
    }
    return $found
}

# Delay the trunk ahead of the split until the mean register arrival at the slow corner is nearest
# the target: buffers of one kind while the mean is short of it, then the last one's kind, or none,
# and the pin buffer's kind, each chosen in turn
proc trunk_mean {} {
    estimate_parasitics -placement
    lassign [clock_latencies clk_core slow] latency mean
    return $mean
}

proc trunk_choose {inst masters target} {
    set best_master [[$inst getMaster] getName]
    set best_error inf
    foreach kind $masters {
        replace_cell [get_cells [$inst getName]] $kind
        set error [expr {abs([trunk_mean] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_master $kind
        }
    }
    replace_cell [get_cells [$inst getName]] $best_master
    lassign [trunk_centre $inst] x y
    place_fixed [list $inst] $x $y
    estimate_parasitics -placement
    return $best_error
}

proc trunk_delay {head master masters target} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [trunk_centre $head] x y
    set count 0
    set mean [trunk_mean]
    set before $mean
    set last ""
    while {$mean < $target && $count < 40} {
        set loads [get_pins -of_objects [output_net $head] -filter "direction==input"]
        set before $mean
        set last [trunk_buffer clock_trunk_delay_$count $master [output_net $head] $loads $x \
            [expr {$y + ($count % 8 + 1) * $row_height}]]
        set mean [trunk_mean]
        puts [format "clock_trunk: %s, mean arrival %.1f ps against %.1f ps" [$last getName] $mean $target]
        incr count
    }

    # Choose the last buffer's kind, or take it out when the mean was nearer without it
    if {$last ne ""} {
        set error [trunk_choose $last $masters $target]
        if {abs($before - $target) < $error} {
            set name [$last getName]
            if {[llength [get_cells $name]] != 1} {
                error "clock_trunk: no single cell $name"
            }
            remove_buffers $name
            incr count -1
        }
    }
    trunk_choose $head $masters $target
    set mean [trunk_mean]
    puts [format "clock_trunk: %d delay buffers, pin buffer %s, mean arrival %.1f ps against %.1f ps" $count \
        [[$head getMaster] getName] $mean $target]
    return $count
}

# On extracted wires, take delay buffers out of the trunk or add them after its last one until the
# mean register arrival at the slow corner is within the tolerance of the target, or has crossed it,
# then choose the last delay buffer's kind. The tree step aims at the target through the estimate's
# ratio to extraction, which is a prediction. A new buffer's net is taken as having no wire until
# the next route.
proc trunk_extracted_mean {} {
    lassign [clock_latencies clk_core slow] latency mean
    return $mean
}

proc trunk_chain {} {
    return [lsort -dictionary [lmap cell [get_cells -quiet clock_trunk_delay_*] { get_full_name $cell }]]
}

proc trim_trunk {target tolerance master masters} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set mean [trunk_extracted_mean]
    set start $mean
    set above [expr {$mean > $target}]
    set removed 0
    set added 0
    while {abs($mean - $target) > $tolerance && ($mean > $target) == $above && $removed + $added < 12} {
        set chain [trunk_chain]
        if {$above} {
            if {![llength $chain]} {
                break
            }
            remove_named_buffers [list [lindex $chain end]]
            incr removed
        } else {
            set last [expr {[llength $chain] ? [lindex $chain end] : "clock_trunk_pin"}]
            set inst [$block findInst $last]
            if {$inst eq "NULL"} {
                error "clock_trunk: no trunk cell $last"
            }
            set net [output_net $inst]
            lassign [trunk_centre $inst] x y
            insert_buffer -buffer_cell $master -net $net -load_pins [get_pins -of_objects $net -filter "direction==input"] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name clock_trunk_delay_eco_$added -net_name clock_trunk_delay_eco_$added
            incr added
        }
        set mean [trunk_extracted_mean]
        puts [format "clock_trunk: %d delay buffers taken out, %d added, mean arrival %.1f ps" $removed $added $mean]
    }
    # Choose the kind of the last delay buffer, then of the one before it, each for the mean nearest
    # the target
    set chain [trunk_chain]
    foreach name [lreverse [lrange $chain end-1 end]] {
        if {abs($mean - $target) <= $tolerance / 2.0} {
            break
        }
        set cell [get_cells $name]
        set best_master [get_property $cell ref_name]
        set best_error [expr {abs($mean - $target)}]
        foreach kind $masters {
            replace_cell $cell $kind
            set error [expr {abs([trunk_extracted_mean] - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best_master $kind
            }
        }
        replace_cell $cell $best_master
        set mean [trunk_extracted_mean]
    }
    puts [format "clock_trunk: mean arrival %.1f ps on the extracted wires before the trim, %.1f ps after (%d delay buffers taken out, %d added, the last two %s) against %.1f ps" \
        $start $mean $removed $added [lmap name [lrange $chain end-1 end] { get_property [get_cells $name] ref_name }] $target]
    return [list $removed $added $mean]
}
