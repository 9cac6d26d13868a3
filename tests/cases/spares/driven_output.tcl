# Spare output driving logic
# expect: outputs

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Find a spare inverter and a buffer of the logic
set spare [$block findInst spare_1_inv0]
set reader NULL
foreach inst [$block getInsts] {
    if {[string match BUFx2_* [[$inst getMaster] getName]] && ![regexp {^(spare|scan)_} [$inst getName]] &&
        [[$inst findITerm A] getNet] ne "NULL"} {
        set reader $inst
        break
    }
}
if {$spare eq "NULL" || $reader eq "NULL"} {
    puts "case: FAIL no spare_1_inv0 or no BUFx2 buffer"
    exit 1
}

# Drive the buffer from the spare, as an ECO that wired the spare in would
set net [odb::dbNet_create $block case_spare_output]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
[$reader findITerm A] disconnect
[$reader findITerm A] connect $net
puts "case: spare_1_inv0/Y drives [$reader getName]/A"
write_db $::env(CASE_DATABASE)
