# Flop moved between groups on the receiving group's root gate, off its own group's enable
# expect: clock enables

read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Take a flop that hangs directly on a copy of another group's root gate and hang it on the root gate
# of the group that received it, whose shift clock it keeps
set moved ""
foreach inst [$block getInsts] {
    if {[regexp {^scan_balance_root_gate_(\d)_(\d)$} [$inst getName] -> donor receiver]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set moved [$iterm getInst]
                break
            }
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    puts "case: FAIL no flop hangs directly on a root gate copy"
    exit 1
}
set gate [$block findInst "g_root\\\[$receiver\\\].u_root_gate.u_icg"]
set clock_pin [$moved findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$gate findITerm GCLK] getNet]
puts "case: [$moved getName] of group $donor hung on [$gate getName]"
write_db $::env(CASE_DATABASE)
