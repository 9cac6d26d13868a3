# SRAM clocks off the tree

# Detach each SRAM's clock gate from its root before the tree is built, so the tree builder
# does not give the macros a tree of their own ahead of the flops.
set block [ord::get_db_block]
set detached [open $::env(RESULTS_DIR)/sram_clock_gates.txt w]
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
            if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
                set clock_pin [$gate findITerm CLK]
                if {[$clock_pin getNet] ne "NULL"} {
                    puts $detached [list [$gate getName] [[$clock_pin getNet] getName]]
                    $clock_pin disconnect
                }
            }
        }
    }
}
close $detached
puts "cts_before: SRAM clock gates detached, listed in $::env(RESULTS_DIR)/sram_clock_gates.txt"
