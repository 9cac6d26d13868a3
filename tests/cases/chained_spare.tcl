# Spare flop in a chain
# expect: chains

read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Find a flop in the middle of chain 9 and the first spare flop
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt]
set name ""
while {[gets $chain_list line] >= 0} {
    lassign $line chain position instance kind
    if {$chain eq "9" && $kind eq "flop" && $position == 200} {
        set name $instance
    }
}
close $chain_list
set flop NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
        set flop $inst
    }
}
set spare [$block findInst spare_0_flop0]
if {$flop eq "NULL" || $spare eq "NULL"} {
    puts "case: FAIL no flop at position 200 of chain 9 or no spare_0_flop0"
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
puts "case: spare_0_flop0 stitched into chain 9 ahead of $name"
write_db $::env(CASE_DATABASE)
