# Floating spare input
# expect: inputs

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Take input A of a spare NAND off its tie net
# The gate and its tie net are dont_touch, and the pin cannot move until both are cleared.
set inst [$block findInst spare_0_nand]
if {$inst eq "NULL"} {
    puts "case: FAIL no spare_0_nand"
    exit 1
}
set pin [$inst findITerm A]
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
puts "case: spare_0_nand/A left unconnected"
write_db $::env(CASE_DATABASE)
