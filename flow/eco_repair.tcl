# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Record the routed cells, once, so that the last session knows every cell that the ECO changed
if {![file exists $::env(ECO_REFERENCE)]} {
    set reference [open $::env(ECO_REFERENCE) w]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            puts $reference "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $reference
}
set existing [dict create]
set reference [open $::env(ECO_REFERENCE)]
while {[gets $reference line] >= 0} {
    regexp {^(\S+) (\S+)$} $line -> name master
    dict set existing $name $master
}
close $reference

# Extract the routed wires as sign-off does: the platform's rules, with the via resistances in ohms
# set on the technology, since the extractor takes them from there
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_OUTPUT).spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Estimate the wires of new nets as the flow does, clock nets on M5
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set_wire_rc -clock -layer M5

source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# The connected input pins of the clock root muxes, as database pins
proc root_mux_inputs {} {
    set inputs {}
    foreach port {clk_core clk_reg shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
        foreach root [clock_roots $port] {
            set mux [[$root getFirstOutput] getInst]
            foreach iterm [$mux getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
        }
    }
    return $inputs
}

# The timing pin of a database pin, and whether its slew is now above a limit in ps
proc timing_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc slew_above {iterm limit} {
    set slew [get_property [timing_pin $iterm] slew_max_rise]
    return [expr {$slew ne "" && $slew > $limit}]
}

# Give the loads above a slew limit in ps on each signal net a buffer of their own at their centre.
# repair_design skips nets that are constant under the mode's case analysis, which sign-off still
# checks: on f434aff's ECO the clock gates' test enable net reached 431 ps at SS, against 320.
set ::slew_split_index 0
set ::slew_split_stem [string map {. _} $::env(RUN_LOG_NAME_STEM)]
proc split_slow_nets {limit buffer} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set slow {}
        set x 0.0
        set y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [slew_above $iterm $limit]} {
                lappend slow [timing_pin $iterm]
                lassign [$iterm getAvgXY] found pin_x pin_y
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
        }
        if {![llength $slow]} {
            continue
        }
        # A single slow load gets its buffer halfway along the wire, since one beside it would leave
        # the whole wire ahead of the buffer
        if {[llength $slow] == 1} {
            lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
            set x [expr {($x + $driver_x) / 2.0}]
            set y [expr {($y + $driver_y) / 2.0}]
        }
        set x [expr {$x / [llength $slow] / $units}]
        set y [expr {$y / [llength $slow] / $units}]
        puts "eco_repair: [llength $slow] loads of [$net getName] above $limit ps, split at ([format %.1f $x], [format %.1f $y])"
        # Name the net apart from the buffer. Where a name is taken, insert_buffer appends one number
        # to both, and a SPEF node of a net named like a cell is then read as a pin of that cell.
        set name ${::slew_split_stem}_$::slew_split_index
        insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $slow \
            -location [list $x $y] -buffer_name slew_split_$name -net_name slew_split_net_$name
        incr ::slew_split_index
        incr split
    }
    puts "eco_repair: $split nets split for slew"
    return $split
}

# Read the mode's sign-off constraints
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
puts "eco_repair: [file tail $::env(ECO_SDC)] on [file tail $::env(ECO_INPUT)]"
foreach corner {slow fast} {
    puts "eco_repair: $::env(ECO_REPAIR) [file rootname [file tail $::env(ECO_SDC)]] $corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
report_check_types -max_slew -max_capacitance -violators
if {$::env(ECO_REPAIR) eq "none"} {
    exit
}

# The round's hold margin in ps: the flow's own unless the round names one
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}

# Swap threshold voltages only, which keeps every footprint and wire, for the last few picoseconds
if {$::env(ECO_REPAIR) eq "vt"} {
    source $::env(PROJECT_DIR)/flow/vt_swap.tcl
    # Setup paths below ECO_VT_SETUP ps get faster cells where hold stays above ECO_VT_HOLD ps,
    # and hold paths below ECO_VT_HOLD ps slower cells where setup stays above ECO_VT_SETUP ps
    set faster [vt_repair max $::env(ECO_VT_SETUP) SL min $::env(ECO_VT_HOLD)]
    set slower [vt_repair min $::env(ECO_VT_HOLD) R max $::env(ECO_VT_SETUP)]
    puts "eco_repair: $faster cells swapped faster, $slower slower"
    foreach corner {slow fast} {
        puts "eco_repair: vt [file rootname [file tail $::env(ECO_SDC)]] $corner after the swaps"
        report_check_types -scenes $corner -max_delay -min_delay -format slack_only
    }

    # List the swaps for flow/vt_apply.tcl instead of writing this database
    set swaps [open $::env(ECO_OUTPUT) w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [dict get $existing $name] ne [[$inst getMaster] getName]} {
            puts $swaps "[list $name [[$inst getMaster] getName]]"
        }
    }
    close $swaps
    exit
}

# Rebalance the trees on the extracted wires, where the balance after the tree step did not hold
if {$::env(ECO_REPAIR) eq "clocks"} {

    # Size the buffers between the root muxes and the gates, which clock at idle, for power. The
    # tree builder's delay chains below the gates are left as they are: on f434aff's base, making
    # their 94 BUFx12 cells BUFx4, as the first attempt's ECO did for idle power, took the latest
    # port register from +34.9 to +51.8 ps, beyond what the centring can take back, and a chain
    # below a gate draws nothing at idle.
    source $::env(PROJECT_DIR)/flow/clock_slew.tcl
    size_root_buffers $::env(CLOCK_SLEW_LIMIT) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

    # Bring the port registers to the clock's mean latency at the slow corner, which the port
    # budgets count from: the tree step balanced them against their own mean instead
    set port_pins [port_register_pins clk_core [port_register_cells]]
    centre_port_registers clk_core slow $port_pins $::env(CLOCK_CENTRE_BUFFER) $::env(CLOCK_PORT_TARGET)

    # Size the centring's buffers on the always-on branches for power, since the centring here and
    # after the trees hangs them on always-on port registers too: after the clock session on
    # abb20c6's database, the 26 buffers that centred the front end's always-on port registers drew
    # 0.111 mW at idle. The tree buffers are sized after the trees (flow/cts_after.tcl): sizing
    # them here as well, on that database whose trees were never sized, moved the port registers
    # from -12.0/+33.8 ps to -43.4/+37.7 ps about the mean. A resized cell keeps
    # its wires, so the sizing reads the extracted ones, and the centring's new nets as the centring
    # estimated them.
    size_always_on $::env(CLOCK_SLEW_LIMIT) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
        BUFx6f_ASAP7_75t_L} BUFx2_ASAP7_75t_L 0 {clock_centre_* clock_skew_*}
    lassign [clock_latencies clk_core slow] latency mean
    lassign [port_register_spread $latency $mean [lmap pin $port_pins { string map {\\ {}} $pin }]] below above count
    puts [format "eco_repair: %d port registers from %.1f ps to %+.1f ps about a mean of %.1f ps after the sizing" \
        $count $below $above $mean]

    # Trim the trunk's delay chain until the mean arrival is release 1.2's on the extracted wires.
    # The trunk lies ahead of the split, so the port registers keep their place about the mean.
    source $::env(PROJECT_DIR)/flow/clock_trunk.tcl
    trim_trunk $::env(CLOCK_MEAN_TARGET) $::env(CLOCK_MEAN_TOLERANCE) BUFx4_ASAP7_75t_L {BUFx2_ASAP7_75t_L \
        BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

}

# Lock the placed cells, so that only new and resized cells move
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair slew and capacitance, then timing, with the extracted parasitics
global_route -start_incremental
if {$::env(ECO_REPAIR) eq "clocks"} {
    puts "eco_repair: clocks rebalanced, timing is repaired in the next sessions"
} elseif {$::env(ECO_REPAIR) eq "full"} {
    # Upsize the buffer that drives a clock pin above the tree's slew limit by one step. The SRAM
    # gates stay ICGx4: the Liberty has no ICG above ICGx5. A BUFx12 leaf driver above the limit
    # has a slow input, so the buffer ahead of it is upsized instead: on f434aff's ECO, a BUFx12
    # leaf below an always-on BUFx4 reached 64.3 ps at TT, against sign-off's 60.
    set stronger {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
        BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set upsized [dict create]
    set ahead 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_LIMIT)} {
            continue
        }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        if {[get_property $driver ref_name] eq "BUFx12_ASAP7_75t_L"} {
            set input [get_pins -of_objects $driver -filter "direction==input"]
            set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]]
            if {$driver eq ""} {
                continue
            }
            incr ahead
        }
        set master [get_property $driver ref_name]
        if {[dict exists $stronger $master] && ![dict exists $upsized [get_full_name $driver]]} {
            replace_cell $driver [dict get $stronger $master]
            dict set upsized [get_full_name $driver] $master
        }
    }
    puts "eco_repair: [dict size $upsized] clock drivers upsized for slew, $ahead pins below a BUFx12 leaf"

    # Upsize the drivers of the root muxes' inputs above 80% of the cells' 320 ps slew limit: the
    # shift clock inputs are clocks only in shift mode, so repair_design leaves them here
    set stronger_data {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
        BUFx3_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set muxes 0
    foreach iterm [root_mux_inputs] {
        set source [[$iterm getNet] getFirstOutput]
        if {![slew_above $iterm [expr {0.8 * 320}]] || $source eq "NULL"} {
            continue
        }
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {[dict exists $stronger_data $master] && ![dict exists $upsized [$driver getName]]} {
            replace_cell [get_cells [$driver getName]] [dict get $stronger_data $master]
            dict set upsized [$driver getName] $master
            incr muxes
        }
    }
    puts "eco_repair: $muxes drivers of root mux inputs upsized for slew"
    # A root mux input still above that after the upsizing is at the far end of a long wire: give
    # it a buffer of its own halfway between its driver and the mux, in the second round only, where
    # the wires are those of the first round's route. A buffer beside the mux would leave the whole
    # wire ahead of it.
    set buffered 0
    if {$::env(ECO_MUX_BUFFERS)} {
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        foreach iterm [root_mux_inputs] {
            if {![slew_above $iterm [expr {0.8 * 320}]]} {
                continue
            }
            set pin [timing_pin $iterm]
            set source [[$iterm getNet] getFirstOutput]
            lassign [$iterm getAvgXY] found x y
            if {$source ne "NULL"} {
                lassign [$source getAvgXY] found driver_x driver_y
            } else {
                set box [[lindex [[$iterm getNet] getBTerms] 0] getBBox]
                set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x [expr {($x + $driver_x) / 2.0}]
            set y [expr {($y + $driver_y) / 2.0}]
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                -buffer_name mux_input_$buffered -net_name mux_input_$buffered
            incr buffered
        }
    }
    puts "eco_repair: $buffered root mux inputs buffered for slew"

    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    split_slow_nets [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}] BUFx4_ASAP7_75t_R

    # Pin swaps and buffer removal rewire unchanged cells, which the reroute below would miss.
    # ECO_SETUP_MARGIN is the setup slack that the repair leaves for the route that follows: hold
    # buffers are inserted only where that much setup slack stays
    # ECO_ALL_MOVES lets the last round remove buffers, swap pins and clone gates as well, which
    # rewires unchanged cells: the incremental global route then gives those nets new guides
    set moves {-skip_pin_swap -skip_buffer_removal -skip_gate_cloning}
    if {$::env(ECO_ALL_MOVES)} {
        set moves {}
    }
    repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $hold_margin {*}$moves -verbose
    # The nets that the repair made or changed have no extracted wires, and their slew after
    # routing went past the limit in run E's ECO: repair slew and capacitance once more with every
    # net's wires estimated from the placement
    estimate_parasitics -placement
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

    split_slow_nets [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}] BUFx4_ASAP7_75t_R
} else {
    repair_timing -hold -hold_margin $hold_margin -verbose
}

# Free the new and resized cells, and legalize them
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# Destroy the wires of every net that reaches a cell changed since routing
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}
puts "eco_repair: $added cells added, $touched routed nets opened"
global_route -end_incremental

# Route every signal net again where ECO_REROUTE is set: from a new global route where it is 1,
# or along the guides that the routed database keeps where it is 0. An incremental detailed route
# of the changed nets alone broke 3,011 untouched nets on run E and crashed, and on its third
# round it reached 767,845 violations.
if {$::env(ECO_ROUTE) && [info exists ::env(ECO_REROUTE)]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$::env(ECO_REROUTE)} {
        global_route -congestion_iterations 30 -verbose
    }
}

# Route in the last session only, then unlock, fill and connect the supplies
if {$::env(ECO_ROUTE)} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
write_db $::env(ECO_OUTPUT)
