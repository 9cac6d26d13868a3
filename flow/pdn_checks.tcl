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

# Write the bump feed points for the IR drop analysis
source $::env(PROJECT_DIR)/flow/bump_sources.tcl
