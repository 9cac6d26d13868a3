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
    dict for {net pins} $late {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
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
    puts "clock_slew: pass $pass, $count clock nets split, $over clock pins still above $limit ps"

    # Split again what the first buffers left, up to three passes
    if {$over > 0 && $count > 0 && $pass < 2} {
        incr count [repair_clock_slew $limit $buffer [expr {$pass + 1}]]
    }
    return $count
}
