# Ordinary flop out of its chain
# expect: chains

source [file join [file dirname [info script]] .. chain_list.tcl]
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
lassign [chain_flops $::env(RESULTS_DIR)/scan_chains.txt 5 200 2] dropped next

# Feed the next flop from the dropped flop's scan input, and give the dropped flop a net of its own
set dropped_si [$dropped findITerm SI]
set bypass [$dropped_si getNet]
$dropped_si disconnect
$dropped_si connect [odb::dbNet_create $block case_unchained_si]
set next_si [$next findITerm SI]
$next_si disconnect
$next_si connect $bypass
puts "case: [$dropped getName] left out of chain 5, [$next getName] reads [$bypass getName]"
write_db $::env(CASE_DATABASE)
