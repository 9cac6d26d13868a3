# SRAM clock gates before the tree

# Upsize each SRAM's clock gate, which drives the macro's clock pin alone. The tree builder then
# takes the gate as a sink of its group's register tree, placed at the macro. An ICGx1 there gave
# 0.76 ns of slew. The Liberty's gates end at ICGx5; run E's ICGx4 gates met the clock slew limit at
# sign-off after its ECO.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set upsized 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set gate [$driver getInst]
            if {[$driver isOutputSignal] && [string match ICGx1_* [[$gate getMaster] getName]]} {
                $gate swapMaster $strong_gate
                incr upsized
            }
        }
    }
}
puts "cts_before: $upsized SRAM clock gates upsized to [$strong_gate getName]"

# Upsize scan balancing's gate copies as the root gates are
# Each copy hangs on a leaf of the receiving group's tree, and an ICGx1 there drove its unit's
# registers 136 ps after the mean, which left the root gate enables they launch 4.7 ps short.
set upsized 0
foreach inst [$block getInsts] {
    if {[string match scan_balance_gate_* [$inst getName]]} {
        $inst swapMaster $strong_gate
        incr upsized
    }
}
puts "cts_before: $upsized scan balancing gate copies upsized to [$strong_gate getName]"

# Upsize the root muxes, which the tree builder takes as given and which drive each tree's root
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
set upsized 0
foreach port {clk_core clk_reg shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
    set bterm [$block findBTerm $port]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "OUTPUT" || [clock_walk_kind [$inst getMaster]] eq "sink"} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {[clock_walk_kind [$inst getMaster]] eq "gate"} {
                foreach {weak strong} {x1_ x2_ x2_ x4_} {
                    set stronger [[ord::get_db] findMaster [string map [list $weak $strong] $name]]
                    if {[string match *$weak* $name] && $stronger ne "NULL"} {
                        $inst swapMaster $stronger
                        incr upsized
                        break
                    }
                }
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
puts "cts_before: $upsized root mux gates upsized"

# Estimate clock wires on M5, where the router is told to put them
set_wire_rc -clock -layer M5

# Place each SRAM clock gate beside its macro's clock pin, just outside the macro's halo, so that
# the gated clock net stays short
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set gate [[$net getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set gap [expr {3 * [$block getDbUnitsPerMicron]}]
        if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
            set x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
        } else {
            set x [expr {[$box xMax] + $gap}]
        }
        $gate setLocation $x $pin_y
        $gate setPlacementStatus PLACED
        incr moved
    }
}
puts "cts_before: $moved SRAM clock gates placed at their macros' clock pins"
