# Clock leaf slew repair

# Move a tree buffer whose sinks all see more than the limit to their centre, and split the far
# sinks of any other such net onto a buffer placed at their centre. The tree builder leaves some
# leaves with long wires to their sinks.
proc repair_clock_slew {limit buffer {pass 0}} {
    set late [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew > $limit} {
            dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set count 0
    set single 0
    set moved 0
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {net pins} $late {
        # Leave a net with one sink, where a buffer would only add a stage
        # The tree builder's dummy loads (cells with an open output) are no sinks.
        set sinks {}
        set dummies {}
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
            set open 1
            foreach iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set open 0
                }
            }
            if {$open && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isSequential]} {
                lappend dummies [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            } else {
                lappend sinks $pin
            }
        }
        if {[llength $sinks] < 2} {
            incr single
            continue
        }

        # Move a tree buffer whose sinks are all slow to their centre, with its dummy loads, which
        # adds no stage
        set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]]]
        if {[llength $pins] == [llength $sinks] && [string match BUF* [[$driver getMaster] getName]] && $pass == 0} {
            lassign [pin_centre $sinks] x y
            foreach inst [concat [list $driver] $dummies] {
                $inst setLocation [expr {round($x)}] [expr {round($y)}]
                $inst setPlacementStatus PLACED
            }
            incr moved
            continue
        }

        # Centre the buffer on the pins, since a macro's origin can lie far from its clock pin
        lassign [pin_centre $pins] x y
        insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins $pins \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name clock_slew_${pass}_$count -net_name clock_slew_${pass}_$count
        incr count
    }
    estimate_parasitics -placement
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew > $limit} {
            incr over
        }
    }
    puts "clock_slew: pass $pass, $moved tree buffers moved, $count clock nets split, $single single sinks left, $over clock pins still above $limit ps"

    # Split again what the first buffers left, up to three passes
    if {$over > 0 && $count + $moved > 0 && $pass < 2} {
        incr count [repair_clock_slew $limit $buffer [expr {$pass + 1}]]
    }
    return $count
}
