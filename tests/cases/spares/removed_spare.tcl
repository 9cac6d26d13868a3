# Removed spare
# expect: placement

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Delete a spare XOR and its tie pins with it
set inst [$block findInst spare_2_xor]
if {$inst eq "NULL"} {
    puts "case: FAIL no spare_2_xor"
    exit 1
}
$inst setDoNotTouch 0
[$block findNet spare_2_low] setDoNotTouch 0
odb::dbInst_destroy $inst
puts "case: spare_2_xor deleted"
write_db $::env(CASE_DATABASE)
