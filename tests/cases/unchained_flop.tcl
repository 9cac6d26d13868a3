# Ordinary flop out of its chain
# expect: chains

read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Find a flop in the middle of chain 5 and the flop after it
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt]
set names {}
while {[gets $chain_list line] >= 0} {
    lassign $line chain position name kind
    if {$chain eq "5" && $kind eq "flop" && $position >= 200 && [llength $names] < 2} {
        lappend names $name
    }
}
close $chain_list
set flops {}
foreach name $names {
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            lappend flops $inst
        }
    }
}
if {[llength $flops] != 2} {
    puts "case: FAIL found [llength $flops] of the flops $names"
    exit 1
}
lassign $flops dropped next

# Feed the next flop from the dropped flop's scan input, and give the dropped flop a net of its own
set dropped_si [$dropped findITerm SI]
set bypass [$dropped_si getNet]
$dropped_si disconnect
$dropped_si connect [odb::dbNet_create $block case_unchained_si]
set next_si [$next findITerm SI]
$next_si disconnect
$next_si connect $bypass
puts "case: [lindex $names 0] left out of chain 5, [lindex $names 1] reads [$bypass getName]"
write_db $::env(CASE_DATABASE)
