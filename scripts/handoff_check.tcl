# Hand-off views read back

proc report {view verdict detail} {
    puts "handoff_check: $view $verdict $detail"
}

proc give_up {detail} {
    puts "handoff_check: could not run: $detail"
    exit 2
}

foreach name {CHECK_SESSION CHECK_VIEWS CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set session $::env(CHECK_SESSION)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set design cunner_ilm
set corners {slow typical fast}

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        give_up "$path is missing or empty"
    }
    return $path
}

proc read_lines {path} {
    set stream [open [need_file $path]]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    return $lines
}

proc write_lines {path lines} {
    set stream [open $path w]
    puts $stream [join $lines "\n"]
    close $stream
}

proc load_lefs {} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef [need_file $lef]
    }
}

proc load_libs {variable} {
    if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
        source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    }
    foreach lib $::env($variable) {
        read_liberty [need_file $lib]
    }
}

proc load_corner_libs {} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::env(CHECK_LIBS_$corner) {
            read_liberty -corner $corner [need_file $lib]
        }
    }
}

proc load_netlist {file} {
    read_verilog [need_file $file]
    if {[catch {link_design $::design} message]} {
        return $message
    }
    return ""
}

# Ports compared between the Liberty views and the block, with their clocks
proc compared_ports {mode corner} {
    set ports {}
    foreach line [read_lines $::out/compared_${mode}_$corner.txt] {
        if {![regexp {^(input|output) (\S+) (\S+)$} $line -> direction port clock]} {
            give_up "unparsed line in compared_${mode}_$corner.txt: $line"
        }
        lappend ports $direction $port $clock
    }
    return $ports
}

# Set the clocks and case analysis of the written SDC, without its budgets, derates or uncertainty
proc compare_constraints {mode corner with_cases} {
    foreach line [read_lines $::views/$::design\_$mode.sdc] {
        if {[regexp {^create_clock } $line] || ($with_cases && [regexp {^set_case_analysis } $line])} {
            eval $line
        }
    }

    # The shift model is written with scan_enable at 0, because OpenSTA passes no clock edge through
    # an ICG whose SE is held at 1, so the block is compared the same way.
    if {$with_cases && $mode eq "shift"} {
        set_case_analysis 0 [get_ports scan_enable]
    }

    # Propagate the clocks on the model too, because with ideal clocks a timing tool takes the block's
    # insertion delay (its clock tree path arcs) out of every clock-to-out.
    set_propagated_clock [all_clocks]

    # Time the compared ports from the clock edge
    foreach {direction port clock} [compared_ports $mode $corner] {
        if {$direction eq "input"} {
            set_input_delay 0 -add_delay -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -add_delay -clock $clock [get_ports $port]
            set_load 5 [get_ports $port]
        }
    }
}

# Measure each compared port, rising and falling: setup and hold at an input, latest and earliest
# clock-to-out at an output
# The figures are taken as write_timing_model takes them: from the clock edge at the block's clock
# port, with the clock latency inside and without uncertainty.
proc port_figures {mode corner label corner_option} {
    set lines {}
    foreach {direction port clock} [compared_ports $mode $corner] {
        set edge_time [lindex [[get_clocks $clock] waveform] 0]
        foreach side {max min} {
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    set figure [expr {$side eq "max" ? "setup" : "hold"}]_$edge
                    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$corner_option \
                        -${edge}_from [get_ports $port]]
                } else {
                    set figure [expr {$side eq "max" ? "late" : "early"}]_$edge
                    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$corner_option \
                        -from [get_clocks $clock] -${edge}_to [get_ports $port]]
                }
                if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
                    lappend lines "$label $port $figure none"
                    continue
                }
                set end [lindex $ends 0]
                set arrival [$end data_arrival_time]
                if {$direction eq "input"} {
                    set data [expr {$arrival - [[lindex [get_property $end points] 0] arrival]}]
                    set latency [$end target_clk_delay]
                    if {$side eq "max"} {
                        set value [expr {$data + [$end margin] - $latency}]
                    } else {
                        set value [expr {$latency - $data + [$end margin]}]
                    }
                } else {
                    set value [expr {$arrival - $edge_time}]
                }
                lappend lines [format "%s %s %s %.1f" $label $port $figure [sta::time_sta_ui $value]]
            }
        }
    }
    return $lines
}

# List the signal pins of a Liberty cell with their directions, and its supply pins
proc liberty_pins {cell} {
    set pins {}
    set supplies {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            lappend supplies [$port name]
        } elseif {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                lappend pins "[$member name] [string toupper [sta::liberty_port_direction $member]]"
            }
            $members finish
        } else {
            lappend pins "[$port name] [string toupper [sta::liberty_port_direction $port]]"
        }
    }
    $iterator finish
    return [list [lsort $pins] [lsort $supplies]]
}

switch -- $session {
    netlist {
        # Link the netlist without supply pins
        load_lefs
        load_libs CHECK_LIBS_typical
        set message [load_netlist $views/$design.v]
        if {$message ne ""} {
            report netlist FAIL "does not link: $message"
            exit 1
        }
        set block [ord::get_db_block]
        set failures {}

        # Count the instances and find any physical-only cell
        set count 0
        set macros 0
        set physical 0
        foreach inst [$block getInsts] {
            incr count
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr macros
            }
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                incr physical
            }
        }
        if {$physical > 0} {
            lappend failures "$physical physical-only cells"
        }
        if {$macros != 11} {
            lappend failures "$macros macros, not 11"
        }
        # List the ports, and those that no register reads or that a tie cell drives
        set ports {}
        set static {}
        foreach bterm [$block getBTerms] {
            set name [clean_name [$bterm getName]]
            lappend ports "$name [$bterm getIoType]"
            set net [$bterm getNet]
            set loads 0
            set tied 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {([$bterm getIoType] eq "INPUT" && $loads == 0) || $tied} {
                lappend static $name
            }
        }
        set ports [lsort $ports]
        write_lines $out/ports.txt $ports
        write_lines $out/static_ports.txt [lsort $static]
        write_lines $out/counts.txt [list "instances $count" "macros $macros"]
        if {[llength $failures] > 0} {
            report netlist FAIL [join $failures {, }]
        } else {
            report netlist PASS "$count instances, $macros macros, [llength $ports] ports, [llength $static] of them unloaded or tied"
        }

        # Write a top level around the block for the Liberty views
        set buses {}
        foreach entry $ports {
            lassign $entry name direction
            if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
                set bus $name
                set bit ""
            }
            if {![info exists bus_bits($bus)]} {
                lappend buses $bus
                set bus_bits($bus) {}
            }
            set bus_direction($bus) [string tolower $direction]
            if {$bit ne ""} {
                lappend bus_bits($bus) $bit
            }
        }
        set declarations {}
        set connections {}
        foreach bus $buses {
            set range ""
            if {[llength $bus_bits($bus)] > 0} {
                set range "\[[tcl::mathfunc::max {*}$bus_bits($bus)]:[tcl::mathfunc::min {*}$bus_bits($bus)]\] "
            }
            lappend declarations "  $bus_direction($bus) $range$bus;"
            lappend connections ".$bus\($bus\)"
        }
        write_lines $out/wrapper.v [concat [list "module handoff_top ([join $buses {, }]);"] \
            $declarations [list "  $design u_block ([join $connections {, }]);" endmodule]]

        # Time the shift clocks on the scan elements
        foreach group {0 1 2 3} {
            create_clock -name shift_clk$group -period 5000 [get_ports shift_clk$group]
        }
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_enable]

        # Read the chain table
        set failures {}
        set chains [dict create]
        set summary [dict create]
        foreach line [read_lines $views/${design}_scan_chains.txt] {
            if {[regexp {^#} $line] || $line eq ""} {
                continue
            }
            if {[regexp {^chain (\d+) group (\d) clock (\S+) in (\S+) out (\S+) length (\d+) lockups (\d+) polarity ([01])$} \
                    $line -> chain group clock scan_in scan_out length lockups polarity]} {
                dict set summary $chain [list $group $clock $scan_in $scan_out $length $lockups $polarity]
            } elseif {[regexp {^(\d+) (\d+) (\S+) (flop|lockup) (\S+) (\S+) ([01])$} $line -> chain position name kind input output polarity]} {
                if {$position != [llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]]} {
                    lappend failures "chain $chain position $position out of order"
                }
                dict lappend chains $chain [list $name $kind $input $output $polarity]
            } else {
                report scan FAIL "unparsed chain table line: $line"
                exit 1
            }
        }

        # Read the DEF order
        set def_chains [dict create]
        set chain ""
        foreach line [read_lines $views/${design}_scan.def] {
            if {[regexp {^\s*- chain_(\d+)$} $line -> chain]} {
                dict set def_chains $chain {}
            } elseif {[regexp {^\s*\+ START PIN (\S+)$} $line -> port]} {
                dict set def_start $chain $port
            } elseif {[regexp {^\s*\+ STOP PIN (\S+) ;$} $line -> port]} {
                dict set def_stop $chain $port
            } elseif {[regexp {^\s+(\S+) \( IN (\S+) \) \( OUT (\S+) \)$} $line -> name input output]} {
                dict lappend def_chains $chain [list [clean_name $name] $input $output]
            }
        }

        # Index the scan elements of the netlist, leaving out the spare flops
        set spares 0
        foreach inst [$block getInsts] {
            set name [clean_name [$inst getName]]
            set instance($name) $inst
            if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[string match spare_* $name]} {
                incr spares
            } else {
                set unlisted($name) 1
            }
        }
        puts "handoff_check: note $spares spare flops (spare_*) left out of the scan check"
        if {[dict size $summary] != 16 || [dict size $chains] != 16 || [dict size $def_chains] != 16} {
            lappend failures "[dict size $summary] chain summaries, [dict size $chains] chains and [dict size $def_chains] DEF chains, not 16"
        }

        # Walk back from each scan input to the element before it
        dict for {chain elements} $chains {
            if {![dict exists $summary $chain]} {
                continue
            }
            lassign [dict get $summary $chain] group clock scan_in scan_out length lockups polarity
            if {$group != $chain / 4 || $clock ne "shift_clk$group" || $scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
                lappend failures "chain $chain is listed in group $group on $clock from $scan_in to $scan_out"
            }
            set listed [lmap element $elements {lindex $element 0}]
            set in_def [lmap element [dict get $def_chains $chain] {lindex $element 0}]
            if {$listed ne $in_def || [dict get $def_start $chain] ne $scan_in || [dict get $def_stop $chain] ne $scan_out} {
                lappend failures "chain $chain differs between the table and the DEF"
            }
            set previous $scan_in
            set previous_pin ""
            set bit 0
            set flops 0
            set latches 0
            foreach element [concat $elements [list [list $scan_out port "" "" $polarity]]] {
                lassign $element name kind input output expected
                if {$kind eq "port"} {
                    set net [[$block findBTerm $scan_out] getNet]
                } elseif {![info exists instance($name)]} {
                    lappend failures "chain $chain lists $name, which the netlist does not hold"
                    break
                } else {
                    set inst $instance($name)
                    unset -nocomplain unlisted($name)
                    set master [[$inst getMaster] getName]
                    if {($kind eq "flop" && ![string match SDF* $master]) || ($kind eq "lockup" && ![string match DLL* $master])} {
                        lappend failures "chain $chain lists $name as a $kind, but it is a $master"
                        break
                    }
                    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
                    set clock_names [lmap item $clocks {get_name $item}]
                    if {$clock_names ne [list $clock]} {
                        lappend failures "$name of chain $chain is clocked by {$clock_names}, not $clock"
                    }
                    set net [[$inst findITerm $input] getNet]
                }

                # Trace the net back through buffers and inverters
                set inverted 0
                set source ""
                for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
                    set driver ""
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set driver $iterm
                        }
                    }
                    if {$driver eq ""} {
                        foreach bterm [$net getBTerms] {
                            if {[$bterm getIoType] eq "INPUT"} {
                                set source [list [clean_name [$bterm getName]] ""]
                            }
                        }
                        break
                    }
                    set driver_inst [$driver getInst]
                    set driver_master [[$driver_inst getMaster] getName]
                    if {[regexp {^(BUF|INV)} $driver_master kind_of_driver]} {
                        set inverted [expr {$inverted ^ ($kind_of_driver eq "INV")}]
                        set net [[$driver_inst findITerm A] getNet]
                        continue
                    }
                    set source [list [clean_name [$driver_inst getName]] [[$driver getMTerm] getName]]
                    break
                }
                if {$source ne [list $previous $previous_pin]} {
                    lappend failures "chain $chain: $name is fed from {$source}, not from $previous"
                    break
                }
                set bit [expr {$bit ^ $inverted}]
                if {$kind eq "flop"} {
                    set bit [expr {1 - $bit}]
                    incr flops
                } elseif {$kind eq "lockup"} {
                    incr latches
                }
                if {$bit != $expected} {
                    lappend failures "chain $chain: polarity at $name is $bit, listed as $expected"
                    break
                }
                set previous $name
                set previous_pin $output
            }
            if {$flops != $length || $latches != $lockups} {
                lappend failures "chain $chain holds $flops flops and $latches latches, listed as $length and $lockups"
            }
        }
        set missing [array size unlisted]
        if {$missing > 0 && [llength $failures] == 0} {
            lappend failures "$missing scan elements of the netlist are in no chain, such as [lindex [array names unlisted] 0]"
        }
        if {[llength $failures] > 0} {
            report scan FAIL "[llength $failures] faults: [join [lrange $failures 0 4] {; }]"
        } else {
            set total 0
            dict for {chain entry} $summary {
                incr total [lindex $entry 4]
            }
            report scan PASS "16 chains, $total flops, every link traced on the netlist"
        }
    }
    pg {
        # Link the netlist with supply pins
        load_lefs
        set message [load_netlist $views/${design}_pg.v]
        if {$message ne ""} {
            report pg_netlist FAIL "does not link: $message"
            exit 1
        }
        set block [ord::get_db_block]
        set failures {}
        foreach supply {VDD VSS} {
            set bterm [$block findBTerm $supply]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "INOUT"} {
                lappend failures "no $supply port"
            }
        }

        # Check every supply pin and count the logical instances
        set logical 0
        set unconnected 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
                incr logical
            }
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} {
                    set net [$iterm getNet]
                    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
                    if {$net eq "NULL" || [$net getName] ne $wanted} {
                        incr unconnected
                    }
                }
            }
        }
        if {$unconnected > 0} {
            lappend failures "$unconnected supply pins not on VDD or VSS"
        }
        set expected [lindex [lsearch -inline [read_lines $out/counts.txt] "instances *"] 1]
        if {$logical != $expected} {
            lappend failures "$logical logical instances against $expected in the netlist without supplies"
        }
        if {[llength $failures] > 0} {
            report pg_netlist FAIL [join $failures {, }]
        } else {
            report pg_netlist PASS "[llength [$block getInsts]] instances, $logical logical, every supply pin on VDD or VSS"
        }
    }
    lef {
        # Read the abstract on the technology
        read_lef [need_file [lindex $::env(CHECK_LEFS) 0]]
        read_lef [need_file $views/$design.lef]
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            report lef FAIL "no macro $design"
            exit 1
        }
        set failures {}
        set units [[ord::get_db] getDbuPerMicron]
        set width [expr {[$master getWidth] / double($units)}]
        set height [expr {[$master getHeight] / double($units)}]
        if {![$master isBlock]} {
            lappend failures "class [$master getType], not BLOCK"
        }

        # Compare the pins with the netlist ports
        set pins {}
        set outside 0
        set supplies {}
        foreach mterm [$master getMTerms] {
            set name [clean_name [$mterm getName]]
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies "$name [$mterm getSigType]"
                continue
            }
            lappend pins "$name [$mterm getIoType]"
            set shapes 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    incr shapes
                    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
                        incr outside
                    }
                }
            }
            if {$shapes == 0} {
                lappend failures "pin $name has no shape"
            }
        }
        set ports [read_lines $out/ports.txt]
        set pins [lsort $pins]
        if {$pins ne $ports} {
            set extra [llength [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]]
            set lost [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
            lappend failures "pins differ from the netlist ports: $extra extra, [llength $lost] missing such as [lindex $lost 0]"
        }
        if {$outside > 0} {
            lappend failures "$outside pin shapes outside the outline"
        }
        if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
            lappend failures "supply pins {$supplies}"
        }
        write_lines $out/size.txt [list [format "%.3f %.3f" $width $height]]
        if {[llength $failures] > 0} {
            report lef FAIL [join $failures {, }]
        } else {
            report lef PASS [format "%.3f x %.3f um, %d signal pins, VDD and VSS" $width $height [llength $pins]]
        }
    }
    timing {
        # Read the netlist and parasitics at every corner
        load_lefs
        load_corner_libs
        set message [load_netlist $views/$design.v]
        if {$message ne ""} {
            give_up "the netlist does not link: $message"
        }
        set spef [need_file $views/$design.spef]
        set stream [open $spef]
        set head [read $stream 2000]
        close $stream
        read_spef $spef
        set mode $::env(CHECK_MODE)
        set kind $::env(CHECK_KIND)

        # Check that every driver with a load is annotated
        # Clock tree dummy loads and unloaded input ports drive nets without wire, which the SPEF
        # cannot annotate. The kit's extraction rules hold one process corner, so the one SPEF serves
        # all three corners.
        if {$kind eq "handoff"} {
            set block [ord::get_db_block]
            with_output_to_variable text {
                report_parasitic_annotation -report_unannotated
            }
            set unloaded 0
            set missing {}
            foreach line [split $text "\n"] {
                set name [string trim $line]
                if {$name eq "" || [string match Found* $name]} {
                    continue
                }
                if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
                    set net [[[$block findInst $instance] findITerm $pin] getNet]
                } else {
                    set net [[$block findBTerm $name] getNet]
                }
                set loads 0
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        incr loads [$iterm isInputSignal]
                    }
                    foreach bterm [$net getBTerms] {
                        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
                    }
                }
                if {$loads == 0} {
                    incr unloaded
                } else {
                    lappend missing $name
                }
            }
            if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
                ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
                report spef FAIL "unparsed annotation report: [string range [string trim $text] 0 200]"
            } elseif {![regexp {\*DESIGN "cunner_ilm"} $head]} {
                report spef FAIL "the SPEF names another design"
            } elseif {[llength $missing] + $partial > 0} {
                report spef FAIL "[llength $missing] loaded drivers unannotated, such as [lindex $missing 0], and $partial partly annotated"
            } else {
                report spef PASS "every loaded driver annotated ($unloaded drive no load), read at slow, typical and fast"
            }
        }

        # Read the constraints
        if {$kind eq "handoff"} {
            set sdc [need_file $views/${design}_$mode.sdc]
            set stream [open $sdc]
            set text [read $stream]
            close $stream
            set leftovers [regexp -all -line {^\s*source\M|at_mean_arrival|mean_clock_arrival|clock_tree_built} $text]
            if {$leftovers > 0} {
                report sdc_$mode FAIL "$leftovers lines still call the sign-off helper"
            }
            read_sdc $sdc
            if {[info commands ::at_mean_arrival] ne ""} {
                report sdc_$mode FAIL "reading the SDC defined the sign-off helper"
            }
        } else {
            set ::clock_tree_built 1
            read_sdc $::env(CHECK_SOURCE_SDC)
        }

        # Report the same endpoints and checks in both readings
        set lines {}
        foreach corner $corners {
            foreach side {max min} {
                foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -corner $corner] {
                    lappend lines [format "%s %s %s %s %.2f" $corner $side [get_full_name [get_property $end endpoint]] \
                        [get_name [get_property $end endpoint_clock]] [get_property $end slack]]
                }
            }
        }
        # Count the scan inputs that the constraints time
        # With scan_enable held at 1, OpenSTA passes no clock edge through a clock gate, so the flops
        # behind a gate take no check on SI.
        set timed 0
        set scan_inputs [get_pins -hierarchical */SI]
        foreach pin $scan_inputs {
            set ends [find_timing_paths -to $pin -path_delay max -corner slow]
            if {[llength $ends] > 0 && ![[lindex $ends 0] is_unconstrained]} {
                incr timed
            }
        }
        lappend lines "scan inputs timed $timed of [llength $scan_inputs]"
        puts "handoff_check: note $mode $kind constraints time $timed of [llength $scan_inputs] scan inputs"
        lappend lines {*}[port_figures $mode slow "$mode slow signoff" {-corner slow}]
        lappend lines {*}[port_figures $mode fast "$mode fast signoff" {-corner fast}]
        write_lines $out/timing_${mode}_$kind.txt $lines
        puts "handoff_check: timing $mode $kind [llength $lines] lines"
    }
    block {
        # Time the compared ports on the block at one corner
        load_lefs
        load_libs CHECK_LIBS
        set message [load_netlist $views/$design.v]
        if {$message ne ""} {
            give_up "the netlist does not link: $message"
        }
        read_spef [need_file $views/$design.spef]
        set mode $::env(CHECK_MODE)
        set corner $::env(CHECK_CORNER)
        compare_constraints $mode $corner 1
        write_lines $out/block_${mode}_$corner.txt [port_figures $mode $corner "$mode $corner block" {}]
        puts "handoff_check: block $mode $::env(CHECK_CORNER) timed"
    }
    liberty {
        # Time the compared ports on the timing model alone, or with the early view read for min beside it
        set mode $::env(CHECK_MODE)
        set corner $::env(CHECK_CORNER)
        set early [expr {[info exists ::env(CHECK_EARLY)] && $::env(CHECK_EARLY)}]
        set views_read [list late ${design}_${mode}_$corner -max]
        if {$early} {
            lappend views_read early ${design}_${mode}_${corner}_early -min
        }
        set ports [read_lines $out/ports.txt]
        foreach {kind name side} $views_read {
            set view [expr {$kind eq "late" ? "liberty_${mode}_$corner" : "liberty_${mode}_${corner}_early"}]
            set lib [need_file $views/$name.lib]
            if {[catch {read_liberty {*}[expr {$early ? $side : ""}] $lib} message]} {
                report $view FAIL "does not read: $message"
                exit 1
            }
            set library [sta::find_liberty $name]
            set cell [expr {$library eq "NULL" || $library eq "" ? "NULL" : [$library find_liberty_cell $design]}]
            if {$cell eq "NULL" || $cell eq ""} {
                report $view FAIL "no cell $design in a library named $name"
                exit 1
            }

            # Compare the model ports with the netlist ports
            lassign [liberty_pins $cell] pins supplies
            if {$pins ne $ports} {
                set lost [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
                report $view FAIL "ports differ from the netlist: [llength $pins] against [llength $ports], [llength $lost] missing such as [lindex $lost 0]"
                exit 1
            }
            if {$supplies ne {VDD VSS}} {
                report $view FAIL "supply pins {$supplies}, not VDD and VSS"
                exit 1
            }
        }
        read_verilog [need_file $out/wrapper.v]
        link_design handoff_top
        compare_constraints $mode $corner 0
        set label [expr {$early ? "early" : "liberty"}]
        write_lines $out/${label}_${mode}_$corner.txt [port_figures $mode $corner "$mode $corner $label" {}]
        puts "handoff_check: $label $mode $corner timed"
    }
    default {
        give_up "unknown session $session"
    }
}
