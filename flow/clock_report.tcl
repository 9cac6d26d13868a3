# Clock figures of one corner

# Load one corner alone, as sign-off does, so that no figure mixes two corners
source $::env(PROJECT_DIR)/flow/corner_libraries.tcl
set corner $::env(CLOCK_CORNER)
read_corner_libraries $corner
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set database [file tail $::env(CLOCK_DATABASE)]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated"
}
set ::clock_tree_built [expr {$::env(CLOCK_BUILT) ? 1 : 0}]
read_sdc $::env(FUNC_SDC)
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
puts "clock_report: $database at $corner, func, $wires wires"

proc figure {label value} {
    global corner
    puts "clock_report: $corner $label $value"
}

# Count the clock cells of clk_core, in the trunk above the root muxes and in the trees below them
# A buffer whose output is open is a dummy load of the tree builder, counted on its own.
proc clock_cells {} {
    set block [ord::get_db_block]
    set counts [dict create trunk 0 trunk_loads 0 below 0 below_loads 0]
    set queue [list [list [[$block findBTerm clk_core] getNet] trunk]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net part
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $name])} {
                continue
            }
            set output NULL
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set output [$other getNet]
                }
            }
            set next below
            if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                dict incr counts [expr {$output eq "NULL" ? "${part}_loads" : $part}]
                set next $part
            }
            if {$output ne "NULL"} {
                lappend queue [list $output $next]
            }
        }
    }
    return $counts
}
set cells [clock_cells]
figure "clock_buffers" "trunk [dict get $cells trunk] (and [dict get $cells trunk_loads] dummy loads), below the root muxes [dict get $cells below] (and [dict get $cells below_loads] dummy loads)"

# Compare each root's place with its flops' centroid
for {set group 0} {$group < $::env(SCAN_GROUPS)} {incr group} {
    set mux [$block findInst "g_root\\\[$group\\\].u_root_mux"]
    if {$mux eq "NULL"} {
        continue
    }
    set flops [lmap pin [clock_root_sinks [[$mux findITerm Y] getNet]] { $block findInst [lindex [split $pin /] 0] }]
    set x 0.0
    set y 0.0
    foreach inst $flops {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    lassign [$mux getLocation] mux_x mux_y
    set units [$block getDbUnitsPerMicron]
    figure "root_place" [format "g_root\[%d\] mux at (%.1f, %.1f) um, %d flops centred at (%.1f, %.1f) um" $group \
        [expr {$mux_x / double($units)}] [expr {$mux_y / double($units)}] [llength $flops] \
        [expr {$x / [llength $flops] / $units}] [expr {$y / [llength $flops] / $units}]]
}

# Report the worst slack
figure "worst_setup" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure "worst_hold" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {!$::clock_tree_built} {
    exit
}

# Measure the mean arrival and the port register spread, by the method of the port budgets
lassign [::clock_arrival::measure clk_core] name pins means
set scene [lindex [dict keys $means] 0]
lassign [clock_latencies clk_core $scene] latency mean
figure "mean_arrival" [format "%.1f ps over %d registers" $mean [dict size $latency]]
set port_pins [lmap pin [port_register_pins clk_core [port_register_cells]] { string map {\\ {}} $pin }]
lassign [port_register_spread $latency $mean $port_pins] below above count
figure "port_spread" [format "%d port registers from %+.1f to %+.1f ps about the mean, %.1f ps at most" $count $below $above \
    [expr {max(-$below, $above)}]]
set ordered [lsort -real -index 1 [lmap pin $port_pins { list $pin [expr {[dict get $latency $pin] - $mean}] }]]
foreach {label item} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
    figure "port_$label" [format "%s at %+.1f ps" {*}$item]
}

# Report the arrivals along the trunk and at the root gates
for {set group 0} {$group < $::env(SCAN_GROUPS)} {incr group} {
    set figures {}
    set prefix "g_root\\\[$group\\\]"
    foreach {label pin} [list mux_input $prefix.u_root_mux/A1 mux_output $prefix.u_root_mux/Y \
            root_gate $prefix.u_root_gate.u_icg/CLK always_gate $prefix.u_always_gate.u_icg/CLK] {
        set found [get_pins -quiet $pin]
        if {[llength $found]} {
            lappend figures [format "%s %.1f" $label [get_property $found arrival_max_rise]]
        }
    }
    if {[llength $figures]} {
        figure "root_arrival" "g_root\[$group\] [join $figures {, }] ps"
    }
}

# Find the worst slew at the register and macro clock pins
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
figure "clock_slew" [format "%.1f ps at %s" $worst $worst_pin]
