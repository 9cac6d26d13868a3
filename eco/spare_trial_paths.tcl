# Spare trial candidates

source $::env(PROJECT_DIR)/flow/metal_eco_sta.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] spare_clock_source.tcl]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_slacks {name} {
    set pin [get_pins $name]
    return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Registers on the same clock gate as a cluster's flop, near it, whose output has an inverter
set reach [expr {$::env(SPARE_TRIAL_REACH) * $units}]
set rows {}
foreach flop [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop0$} [$flop getName] -> cluster]} {
        continue
    }
    set source [clock_source [[$flop findITerm CLK] getNet]]
    if {$source eq "NULL"} {
        continue
    }
    lassign [centre $flop] flop_x flop_y
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [centre $inst] x y
        if {abs($x - $flop_x) + abs($y - $flop_y) > $reach} {
            continue
        }
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $source} {
            continue
        }
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach load [$output getITerms] {
            set inverter [$load getInst]
            if {![string match INV* [[$inverter getMaster] getName]] || [string match spare_* [$inverter getName]]} {
                continue
            }
            lassign [pin_slacks [$inst getName]/D] d_setup d_hold
            lassign [pin_slacks [$inverter getName]/Y] y_setup y_hold
            set distance [expr {(abs($x - $flop_x) + abs($y - $flop_y)) / double($units)}]
            set fanout [llength [[[$inverter findITerm Y] getNet] getITerms]]
            lappend rows [list $cluster [$inst getName] [$inverter getName] $distance $d_setup $d_hold $y_setup $y_hold \
                [[$inverter getMaster] getName] [expr {$fanout - 1}]]
        }
    }
}

# Widest setup margin first
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row cluster register inverter distance d_setup d_hold y_setup y_hold master loads
    puts [format "spare_trial: cluster %s register %s inverter %s (%s, %d loads) %.1f um D setup %s hold %s, inverter setup %s hold %s" \
        $cluster $register $inverter $master $loads $distance $d_setup $d_hold $y_setup $y_hold]
}
puts "spare_trial: [llength $rows] candidates in $::env(METAL_ECO_MODE) mode"
