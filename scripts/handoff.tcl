# Hand-off views

proc give_up {detail} {
    puts "handoff: could not write the view: $detail"
    exit 2
}

foreach name {HANDOFF_VIEW HANDOFF_DATABASE HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set design cunner_ilm

# Load the libraries and the database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info exists ::env(HANDOFF_LIBS_slow)]} {
    define_corners slow typical fast
    foreach corner {slow typical fast} {
        foreach lib $::env(HANDOFF_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} elseif {[info exists ::env(HANDOFF_LIBS)]} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(HANDOFF_DATABASE) holds no design"
}

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

# Write a copy of a timing view in which the tables measured on one side replace the model's
proc write_view {lines name source side comment expected} {
    upvar figures figures
    set pin ""
    set related ""
    set type ""
    set table ""
    set replaced 0
    set written {}
    foreach line $lines {
        if {[regexp {^library \(} $line]} {
            set line "library ($name) \{"
        } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set line "${indent}comment : \"$comment\";"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\) \{} $line -> table]} {
        } elseif {[regexp {^(\s*)values\(} $line -> indent] && [info exists figures($side,[list $pin $related $type $table])]} {
            set line "${indent}values(\"[join $figures($side,[list $pin $related $type $table]) ,]\");"
            incr replaced
        }
        lappend written $line
    }
    if {$replaced != $expected} {
        give_up "$replaced tables of $name.lib replaced from $source.lib, not $expected"
    }
    set stream [open $::out/$name.lib w]
    puts -nonewline $stream [join $written "\n"]
    close $stream
}

# Follow a scan net through buffers and inverters to the one scan input or scan_out port that it feeds
proc scan_successor {start from} {
    set found {}
    set queue [list [list $start 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master_name] && $pin eq "SI"} {
                lappend found [list flop $iterm $inverted]
            } elseif {[string match DLL* $master_name] && $pin eq "D"} {
                lappend found [list lockup $iterm $inverted]
            } elseif {[regexp {^(BUF|INV)} $master_name kind]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        give_up "the scan path from $from reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# Find out how far the database has come
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]
set label $view
foreach name {HANDOFF_MODE HANDOFF_CORNER} {
    if {[info exists ::env($name)]} {
        append label " $::env($name)"
    }
}
puts "handoff: $label from [file tail $::env(HANDOFF_DATABASE)], [expr {$routed ? "routed" : "not routed"}], $tree_buffers clock tree buffers"

switch -- $view {
    physical {
        # Write the abstract and the netlists
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                    lappend physical_only [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_only $out/$design.v
        write_verilog -include_pwr_gnd $out/${design}_pg.v

        # Extract the parasitics
        # The platform's rules hold one process corner, so one SPEF serves every timing corner.
        # The flow extracts with the same rules, so its SPEF is taken when it is there.
        if {$routed && [info exists ::env(HANDOFF_FLOW_SPEF)] && [file readable $::env(HANDOFF_FLOW_SPEF)]} {
            file copy -force $::env(HANDOFF_FLOW_SPEF) $out/$design.spef
            puts "handoff: SPEF copied from $::env(HANDOFF_FLOW_SPEF)"
        } elseif {$routed} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $out/$design.spef
        } else {
            puts "handoff: the database is not routed, so the SPEF holds placement estimates"
            source $::env(PLATFORM_DIR)/setRC.tcl
            source $::env(LAYER_RC)
            estimate_parasitics -placement -spef_file $out/$design.spef
        }
    }
    constraints {
        # Read the mode's constraints on the extracted layout at every corner
        # at_mean_arrival picks the register nearest the mean clock arrival at all loaded corners, and
        # sign-off reads the SDC after the SPEF, so the reference pins are chosen the same way here.
        if {$routed} {
            read_spef $::env(HANDOFF_SPEF)
        }
        read_sdc $::env(HANDOFF_SDC)
        set mode $::env(HANDOFF_MODE)
        set written $out/${design}_$mode.sdc
        write_sdc -no_timestamp $written.body

        # Note the mean clock arrival that each reference pin stands for
        set header [list "# Cunner-ILM $mode mode, resolved for the layout by scripts/handoff.tcl from constraints/$mode.sdc" \
            "# Port delays count from the -reference_pin register, which is the one nearest the mean clock arrival." \
            "# Mean clock arrival at the registers (ps):"]
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set means {}
            foreach corner {slow typical fast} {
                lappend means "$corner [format %.1f [mean_clock_arrival $clock $corner]]"
            }
            lappend header "#   $clock [join $means {, }]"
        }
        lappend header "set_units -time ps -capacitance fF"

        # Put the header above the written constraints
        set body [open $written.body]
        set text [read $body]
        close $body
        file delete $written.body
        set stream [open $written w]
        puts $stream [join $header "\n"]
        puts -nonewline $stream $text
        close $stream
        foreach line [lrange $header 3 end-1] {
            puts "handoff: mean arrival of [string trim [string range $line 1 end]] ps"
        }
    }
    model {
        # Read the mode's constraints without the port drive
        read_sdc $::env(HANDOFF_SDC)
        # OpenSTA passes no clock edge through an ICG whose SE is held at 1. The flow's shift checks
        # hold scan_enable at 0 for this reason, and the shift model does the same.
        if {$::env(HANDOFF_MODE) eq "shift"} {
            set_case_analysis 0 [get_ports scan_enable]
        }

        # Load the parasitics
        # An unrouted database only gives placement estimates, which are not a sign-off view.
        if {$routed} {
            read_spef $::env(HANDOFF_SPEF)
        } else {
            puts "handoff: the database is not routed, so the parasitics are placement estimates"
            source $::env(PLATFORM_DIR)/setRC.tcl
            source $::env(LAYER_RC)
            estimate_parasitics -placement
        }

        # Write the timing model
        # write_timing_model would count the source latency into the model, so it is set to zero.
        set_clock_latency -source 0 [all_clocks]
        set name ${design}_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
        write_timing_model -library_name $name -cell_name $design $out/$name.lib

        # Turn the supply ports into pg_pins
        # write_timing_model lists VDD and VSS as signal inputs, which a top-level tool would try to time
        # and connect as signals.
        set stream [open $out/$name.lib]
        set text [read $stream]
        close $stream
        if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
            give_up "$name.lib has no nominal voltage"
        }
        set replaced 0
        foreach {supply type} {VDD primary_power VSS primary_ground} {
            incr replaced [regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
                "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
        }
        if {$replaced != 2} {
            give_up "$name.lib lists $replaced of the two supplies as plain inputs"
        }
        regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);" text
        set stream [open $out/$name.lib w]
        puts -nonewline $stream $text
        close $stream
    }
    arcs {
        # Late and early views
        # write_timing_model builds every clock-to-out arc from the late path alone, and at a few outputs
        # (lookup_result_corrected[0] among them) its late arcs were up to 8 ps early and rose too slowly
        # with load. Every clock-to-out table of the late view is therefore replaced here by the block's
        # latest arrival and slew at each load of the table. At the slow and fast corners an early view is
        # also written from the same tables, holding the earliest arrival and slew, and each hold arc the
        # block's hold requirement, rising and falling apart. Both are timed on the extracted block with
        # propagated clocks and without derate or uncertainty, because write_timing_model's setup and hold
        # arcs leave them out too. Setup and clock tree path arcs are kept.
        set mode $::env(HANDOFF_MODE)
        set late ${design}_${mode}_$::env(HANDOFF_CORNER)
        set early [expr {[info exists ::env(HANDOFF_EARLY)] && $::env(HANDOFF_EARLY)}]
        set sides [expr {$early ? {max min} : {max}}]
        if {!$routed} {
            give_up "the database is not routed, and the late and early arcs are timed on extracted wire only"
        }

        # Take the clocks and case analysis of the mode
        set clock_lines 0
        set stream [open $out/${design}_$mode.sdc]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^(create_clock|set_case_analysis) } $line]} {
                eval $line
                incr clock_lines
            }
        }
        close $stream
        if {$clock_lines == 0} {
            give_up "${design}_$mode.sdc holds no clock"
        }
        # The shift views are timed with scan_enable at 0, as the model is written.
        if {$mode eq "shift"} {
            set_case_analysis 0 [get_ports scan_enable]
        }
        set_propagated_clock [all_clocks]

        # List the arcs of write_timing_model's view
        set stream [open $out/$late.lib]
        set lines [split [read $stream] "\n"]
        close $stream
        set pin ""
        set holds {}
        set outputs {}
        foreach line $lines {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
                set related ""
            } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            } elseif {[regexp {^\s*timing_type : (hold_rising|rising_edge);} $line -> type]} {
                if {$related eq ""} {
                    give_up "$late.lib has a $type arc on $pin without a related pin"
                }
                lappend [expr {$type eq "hold_rising" ? "holds" : "outputs"}] [list $pin $related]
            } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance] && ![info exists pin_load($pin)]} {
                set pin_load($pin) $capacitance
            } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index] && ![info exists loads($pin)]} {
                set loads($pin) [lmap load [split $index ,] {string trim $load}]
            }
        }
        if {[llength $holds] == 0 || [llength $outputs] == 0} {
            give_up "$late.lib has [llength $holds] hold arcs and [llength $outputs] clock-to-out arcs"
        }

        # Time every port from the clock edge at the block's clock port
        foreach arc $holds {
            lassign $arc pin related
            set_input_delay 0 -add_delay -clock $related [get_ports $pin]
        }
        foreach arc $outputs {
            lassign $arc pin related
            set_output_delay 0 -add_delay -clock $related [get_ports $pin]
        }

        # Measure the latest and earliest clock-to-out and slew at each load of the table
        # A timing tool adds an output pin's own capacitance to the load that indexes the table, so that
        # capacitance is taken off the load set on the port. Loads below it cannot occur and repeat the
        # figure at no outside load. OpenSTA keeps the reduced parasitics of a port's net when its load
        # changes, so the SPEF is read again after each change of load.
        set columns [llength $loads([lindex $outputs 0 0])]
        for {set column 0} {$column < $columns} {incr column} {
            foreach arc $outputs {
                set pin [lindex $arc 0]
                if {[llength $loads($pin)] != $columns} {
                    give_up "$late.lib tables $pin at [llength $loads($pin)] loads, not $columns"
                }
                set_load [expr {max(0.0, [lindex $loads($pin) $column] - $pin_load($pin))}] [get_ports $pin]
            }
            read_spef $::env(HANDOFF_SPEF)
            foreach arc $outputs {
                lassign $arc pin related
                set edge_time [lindex [[get_clocks $related] waveform] 0]
                foreach side $sides {
                    foreach edge {rise fall} {
                        set ends [find_timing_paths -path_delay $side -from [get_clocks $related] -${edge}_to [get_ports $pin]]
                        if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
                            give_up "no $side path to $pin ($edge) from $related"
                        }
                        set arrival [expr {[[lindex $ends 0] data_arrival_time] - $edge_time}]
                        lappend figures($side,[list $pin $related rising_edge cell_$edge]) [format %.5f [sta::time_sta_ui $arrival]]
                        lappend figures($side,[list $pin $related rising_edge ${edge}_transition]) \
                            [format %.5f [get_property [get_ports $pin] slew_${side}_$edge]]
                    }
                }
            }
        }

        # Measure the hold requirement at each input
        if {$early} {
            foreach arc $holds {
                lassign $arc pin related
                foreach edge {rise fall} {
                    set ends [find_timing_paths -path_delay min -${edge}_from [get_ports $pin]]
                    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
                        give_up "no early path from $pin ($edge) on $related"
                    }
                    set end [lindex $ends 0]
                    set data [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
                    set figures(min,[list $pin $related hold_rising ${edge}_constraint]) \
                        [format %.5f [sta::time_sta_ui [expr {[$end target_clk_delay] - $data + [$end margin]}]]]
                }
            }
        }

        # Write the late view over the model, and the early view beside it
        write_view $lines $late $late max "Latest clock-to-out of $design in $mode mode, timed on the block" \
            [expr {4 * [llength $outputs]}]
        puts "handoff: $late.lib holds the late figures of [llength $outputs] clock-to-out arcs"
        if {$early} {
            write_view $lines ${late}_early $late min \
                "Earliest clock-to-out and hold of $design in $mode mode, for read_liberty -min beside $late" \
                [expr {2 * [llength $holds] + 4 * [llength $outputs]}]
            puts "handoff: ${late}_early.lib holds the early figures of [llength $holds] hold and [llength $outputs] clock-to-out arcs"
        }
    }
    scan {
        # Time the shift clocks on the chains
        # scan_enable is held at 0 here because OpenSTA passes no clock edge through an ICG whose SE is
        # held at 1, and only the clock of each element is wanted.
        foreach group {0 1 2 3} {
            create_clock -name shift_clk$group -period 5000 [get_ports shift_clk$group]
        }
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_enable]

        # Trace each chain from scan_in to scan_out through buffers and inverters
        set chains {}
        for {set index 0} {$index < 16} {incr index} {
            set scan_in [$block findBTerm "scan_in\[$index\]"]
            set scan_out [$block findBTerm "scan_out\[$index\]"]
            if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
                give_up "no scan_in or scan_out port for chain $index"
            }
            set net [$scan_in getNet]
            set from "scan_in\[$index\]"
            set polarity 0
            set elements {}
            while {1} {
                lassign [scan_successor $net $from] kind target inverted
                set polarity [expr {$polarity ^ $inverted}]
                if {$kind eq "port"} {
                    if {$target ne "scan_out\[$index\]"} {
                        give_up "chain $index ends at $target"
                    }
                    break
                }
                set inst [$target getInst]
                set name [clean_name [$inst getName]]
                if {$kind eq "flop"} {
                    set polarity [expr {1 - $polarity}]
                    set output QN
                } else {
                    set output Q
                }
                set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
                if {[llength $clocks] != 1} {
                    give_up "$name of chain $index is clocked by [llength $clocks] shift clocks"
                }
                lappend elements [list $name $kind [[$target getMTerm] getName] $output [get_name $clocks] $polarity]
                if {[llength $elements] > 2000} {
                    give_up "chain $index does not reach scan_out"
                }
                set net [[$inst findITerm $output] getNet]
                set from $name
            }
            lappend chains $elements
        }

        # Leave the spare flops out and find any other flop in no chain
        # Spare cells (spare_*) are tied off and join no chain by design.
        set chained [dict create]
        foreach elements $chains {
            foreach element $elements {
                dict set chained [lindex $element 0] 1
            }
        }
        set spares 0
        set unchained {}
        foreach inst [$block getInsts] {
            set name [clean_name [$inst getName]]
            if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]] || [dict exists $chained $name]} {
                continue
            }
            if {[string match spare_* $name]} {
                incr spares
            } else {
                lappend unchained $name
            }
        }
        puts "handoff: $spares spare flops (spare_*) left out of the chains"
        if {[llength $unchained] > 0} {
            give_up "[llength $unchained] scan flops are in no chain, such as [lindex $unchained 0]"
        }

        # Compare with the order written at scan insertion
        if {[info exists ::env(HANDOFF_CHAINS)] && [file readable $::env(HANDOFF_CHAINS)]} {
            set inserted [dict create]
            set stream [open $::env(HANDOFF_CHAINS)]
            while {[gets $stream line] >= 0} {
                if {[regexp {^(\d+) \d+ (\S+) (flop|lockup) \S+ ([01])$} $line -> chain name kind polarity]} {
                    dict lappend inserted $chain [list $name $kind $polarity]
                }
            }
            close $stream
            for {set index 0} {$index < 16} {incr index} {
                set traced [lmap element [lindex $chains $index] {list [lindex $element 0] [lindex $element 1] [lindex $element 5]}]
                if {![dict exists $inserted $index] || [dict get $inserted $index] ne $traced} {
                    give_up "chain $index on the layout differs from the order written at scan insertion"
                }
            }
            puts "handoff: every chain matches the order written at scan insertion"
        } else {
            puts "handoff: no chain order from scan insertion to compare with"
        }

        # Write the chain table
        set table [open $out/${design}_scan_chains.txt w]
        puts $table "# Cunner-ILM scan chains, traced on [file tail $::env(HANDOFF_DATABASE)] by scripts/handoff.tcl"
        puts $table "# chain CHAIN group GROUP clock CLOCK in PORT out PORT length FLOPS lockups LATCHES polarity P"
        puts $table "# CHAIN POSITION INSTANCE flop|lockup IN_PIN OUT_PIN POLARITY"
        puts $table "# Every flop shifts SI to QN inverted. POLARITY 1 marks an output that holds the inverse of the"
        puts $table "# bit that entered at scan_in, and the chain's polarity is that of the bit at scan_out."
        set summary {}
        for {set index 0} {$index < 16} {incr index} {
            set elements [lindex $chains $index]
            set clock [lindex $elements 0 4]
            set lockups 0
            foreach element $elements {
                if {[lindex $element 4] ne $clock} {
                    give_up "chain $index mixes $clock and [lindex $element 4]"
                }
                if {[lindex $element 1] eq "lockup"} {
                    incr lockups
                }
            }
            set length [expr {[llength $elements] - $lockups}]
            set group [string range $clock end end]
            puts $table [format "chain %d group %s clock %s in scan_in\[%d\] out scan_out\[%d\] length %d lockups %d polarity %d" \
                $index $group $clock $index $index $length $lockups [lindex $elements end 5]]
            lappend summary "$index:$length"
        }
        for {set index 0} {$index < 16} {incr index} {
            set position 0
            foreach element [lindex $chains $index] {
                lassign $element name kind input output clock polarity
                puts $table "$index $position $name $kind $input $output $polarity"
                incr position
            }
        }
        close $table

        # Write the same order as a DEF SCANCHAINS section
        set def [open $out/${design}_scan.def w]
        puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;"
        puts $def "UNITS DISTANCE MICRONS [$block getDefUnits] ;\n\nSCANCHAINS 16 ;"
        for {set index 0} {$index < 16} {incr index} {
            puts $def "   - chain_$index\n      + START PIN scan_in\[$index\]\n      + ORDERED"
            foreach element [lindex $chains $index] {
                lassign $element name kind input output
                puts $def "         [string map {\[ \\\[ \] \\\]} $name] ( IN $input ) ( OUT $output )"
            }
            puts $def "      + STOP PIN scan_out\[$index\] ;"
        }
        puts $def "END SCANCHAINS\n\nEND DESIGN"
        close $def
        puts "handoff: chain lengths [join $summary { }]"
    }
    default {
        give_up "unknown view $view"
    }
}
puts "handoff: $label written"
