# Clock leaf slew repair

# Split the far sinks of each clock net whose sinks see more than the limit onto a buffer placed
# at their centre. The tree builder leaves some leaves with long wires to a few sinks.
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
    dict for {net pins} $late {
        # Leave a net with one sink, where a buffer would only add a stage
        if {[llength [get_pins -of_objects [get_nets $net] -filter "direction==input"]] < 2} {
            incr single
            continue
        }

        # Centre the buffer on the pins, since a macro's origin can lie far from its clock pin
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set count_pins [llength $pins]
        insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins $pins \
            -location [list [expr {$x / $count_pins / $units}] [expr {$y / $count_pins / $units}]] \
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
    puts "clock_slew: pass $pass, $count clock nets split, $single single sinks left, $over clock pins still above $limit ps"

    # Split again what the first buffers left, up to three passes
    if {$over > 0 && $count > 0 && $pass < 2} {
        incr count [repair_clock_slew $limit $buffer [expr {$pass + 1}]]
    }
    return $count
}
