# Spare flop in a chain
# expect: chains

source [file join [file dirname [info script]] .. chain_list.tcl]
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set flop [chain_flops $::env(RESULTS_DIR)/scan_chains.txt 9 200 1]
set spare [$block findInst spare_0_flop0]
if {$spare eq "NULL"} {
    puts "case: FAIL no spare_0_flop0"
    exit 1
}

# Stitch the spare in front of the flop
# The tie net is dont_touch, and the spare cannot leave it until that is cleared.
set stitch [odb::dbNet_create $block case_spare_stitch]
set flop_si [$flop findITerm SI]
set spare_si [$spare findITerm SI]
set upstream [$flop_si getNet]
[$spare_si getNet] setDoNotTouch 0
$spare_si disconnect
$spare_si connect $upstream
$flop_si disconnect
$flop_si connect $stitch
[$spare findITerm QN] connect $stitch
puts "case: spare_0_flop0 stitched into chain 9 ahead of [$flop getName]"
write_db $::env(CASE_DATABASE)
