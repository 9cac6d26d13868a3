# SRAM clocks and timing after the tree

# Hang each SRAM clock gate on the leaf net of the nearest flop of the same root
set block [ord::get_db_block]
set detached [open $::env(RESULTS_DIR)/sram_clock_gates.txt]
while {[gets $detached line] >= 0} {
    lassign $line gate_name root_name
    set gate [$block findInst $gate_name]
    set root [$block findNet $root_name]
    set gate_box [$gate getBBox]
    set best ""
    set best_distance 1e30
    # Search the flops whose clock traces back to this root through the new tree
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        set net $leaf
        for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne $root} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
        }
        if {$net ne $root} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    if {$best eq ""} {
        utl::error FLW 70 "cts_after: no flop of $root_name to hang $gate_name on"
    }
    [$gate findITerm CLK] connect $best
    puts "cts_after: $gate_name on [$best getName]"
}
close $detached

# Source the constraints again, so the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Repair timing and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
