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

# Size the always-on branches for power
# Below each group's tied-high root gate copy the clock runs at idle, so its tree buffers are
# downsized, one at a time from the leaves up, to the smallest kind that keeps every clock pin below
# them under the slew limit at the slow corner; and the tree builder's delay buffers between the
# muxes and the gates, which clock at idle and only add delay, are made the smallest kind. The
# latency that this moves is restored by the balancing and centring that follow. With estimate 0
# the wires are left as they are, extracted ones too, since a resized cell keeps its nets. A list
# of name patterns in only sizes those always-on buffers alone, and no delay buffer.
proc always_on_buffers {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[regexp {^g_root\\?\[\d\\?\]\.u_always_gate\.u_icg$} [$inst getName]]} {
            lappend queue [[$inst findITerm GCLK] getNet]
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                if {[string match BUF* $master]} {
                    lappend found $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc slew_below {inst limit} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach pin [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction==input"] {
                set slew [get_property $pin slew_max_rise]
                if {$slew ne "" && $slew > $limit} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc size_always_on {limit kinds delay_kind {estimate 1} {only {}}} {
    set resized 0
    foreach inst [lreverse [always_on_buffers]] {
        if {[llength $only] && ![llength [lmap pattern $only { expr {[string match $pattern [$inst getName]] ? 1 : [continue]} }]]} {
            continue
        }
        set cell [get_cells [$inst getName]]
        set original [get_property $cell ref_name]
        foreach kind $kinds {
            if {$kind eq $original} {
                break
            }
            replace_cell $cell $kind
            if {$estimate} {
                estimate_parasitics -placement
            }
            if {[slew_below $inst $limit]} {
                incr resized
                break
            }
            replace_cell $cell $original
        }
    }
    set delays 0
    foreach cell [expr {[llength $only] ? {} : [get_cells -quiet delaybuf_*]}] {
        # Only the delay buffers that no gate stops at idle: those whose clock comes from a root mux
        # through buffers alone, ahead of the root gates, their copies and the always-on copies
        set inst [sta::sta_to_db_inst $cell]
        set net [[$inst findITerm A] getNet]
        set idle 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set master [[[$driver getInst] getMaster] getName]
            if {[string match ICG* $master]} {
                break
            } elseif {[regexp {u_root_mux$} [[$driver getInst] getName]]} {
                set idle 1
                break
            } elseif {![regexp {^(BUF|HB)} $master]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$idle && [get_property $cell ref_name] ne $delay_kind} {
            replace_cell $cell $delay_kind
            incr delays
        }
    }
    if {$estimate} {
        estimate_parasitics -placement
    }
    puts "clock_slew: $resized always-on tree buffers downsized, $delays delay buffers between the muxes and the gates made $delay_kind"
    return $resized
}

# Size the buffers between each clk_core root mux and its gates for power. They clock at idle, and
# the tree builder makes them BUFx12. Each, from the gates up, becomes the smallest kind that keeps
# every pin it drives under the slew limit at the slow corner, on the wires as they are.
proc size_root_buffers {limit kinds} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^g_root\\?\[\d\\?\]\.u_root_mux$} [$inst getName]]} {
            continue
        }
        set queue {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set below [$iterm getInst]
                if {[string match BUF* [[$below getMaster] getName]] && $below ni $found} {
                    lappend found $below
                    foreach output [$below getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
    }
    if {![llength $found]} {
        error "clock_slew: no buffer below the root muxes"
    }
    set resized 0
    foreach inst [lreverse $found] {
        set cell [get_cells [$inst getName]]
        set original [get_property $cell ref_name]
        foreach kind $kinds {
            if {$kind eq $original} {
                break
            }
            replace_cell $cell $kind
            if {[slew_below $inst $limit]} {
                incr resized
                break
            }
            replace_cell $cell $original
        }
    }
    puts "clock_slew: $resized of [llength $found] buffers between the root muxes and the gates downsized"
    return $resized
}
