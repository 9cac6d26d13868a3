# Supply checks

# Give M8 and M9 the resistance that the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Check every supply pin against its net
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$loose < 10} {
                puts "pdn_checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr loose
        }
    }
}
if {$loose > 0} {
    utl::error FLW 30 "pdn_checks: $loose supply pins are unconnected"
}

# Check that M5 lands on every macro's M4 pins of both nets
foreach net_name {VDD VSS} {
    set landings($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend landings($net_name) [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set count 0
        foreach point $landings($net_name) {
            lassign $point x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 32 "pdn_checks: [$inst getName] has no $net_name via from M5"
        }
        lappend via_counts $count
    }
}
puts "pdn_checks: M4 to M5 vias on every macro, [tcl::mathfunc::min {*}$via_counts] or more a net"

# Check that each grid is whole and reaches the macros and taps
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
puts "pdn_checks: every supply pin is connected and both grids are whole"

# Find each bump's strap on M9 and write the feed points for the IR drop analysis
# Bumps stand BUMP_PITCH apart from half a pitch inside the die, VDD where column and row add up even.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set pad_half 8.0
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps($net_name) [list [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}] \
                    [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
            }
        }
    }
}
set sources [open $::env(RESULTS_DIR)/bump_sources.toml w]
puts $sources "\[power\]"
set points(VDD) {}
set points(VSS) {}
set missing 0
for {set column 0} {($column + 0.5) * $pitch < double([$die xMax]) / $dbu} {incr column} {
    for {set row 0} {($row + 0.5) * $pitch < double([$die yMax]) / $dbu} {incr row} {
        set x [expr {($column + 0.5) * $pitch}]
        set y [expr {($row + 0.5) * $pitch}]
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set found ""
        foreach strap $straps($net_name) {
            lassign $strap center bottom top
            if {abs($center - $x) <= $pad_half && $y >= $bottom && $y <= $top} {
                set found $center
                break
            }
        }
        if {$found eq ""} {
            puts "pdn_checks: no $net_name strap under the bump at $x $y"
            incr missing
            continue
        }
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $found $y]
    }
}
foreach net_name {VDD VSS} {
    puts $sources "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
close $sources
if {$missing > 0} {
    utl::error FLW 31 "pdn_checks: $missing bumps have no strap of their net beneath"
}
puts "pdn_checks: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS bumps, feed points in $::env(RESULTS_DIR)/bump_sources.toml"
