# Swapped scan inputs
# expect: chain 5

# Swap the SI nets of two neighbouring flops in chain 5
# The first flop then feeds itself and drops out of the chain, so the chain is one flop short
# and its polarity turns.
set block [ord::get_db_block]
set chain_list [open $::env(SCAN_CHAIN_FILE)]
set names {}
while {[gets $chain_list line] >= 0} {
    lassign $line chain position name kind
    if {$chain eq "5" && $kind eq "flop" && $position >= 200 && [llength $names] < 2} {
        lappend names $name
    }
}
close $chain_list

# Find the two flops under their escaped names
set pins {}
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] in $names} {
        lappend pins [$inst findITerm SI]
    }
}
if {[llength $pins] != 2} {
    puts "case: FAIL found [llength $pins] of the flops $names"
    exit 1
}
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: SI of [lindex $names 0] and [lindex $names 1] swapped"
