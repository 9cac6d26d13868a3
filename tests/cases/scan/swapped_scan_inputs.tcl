# Swapped scan inputs
# expect: chain 5

# Swap the SI nets of two neighbouring flops in chain 5
# The first flop then feeds itself and drops out of the chain, so the chain is one flop short
# and its polarity turns.
source [file join [file dirname [info script]] .. .. chain_list.tcl]
lassign [lmap flop [chain_flops $::env(SCAN_CHAIN_FILE) 5 200 2] {$flop findITerm SI}] first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: SI of [[$first getInst] getName] and [[$second getInst] getName] swapped"
