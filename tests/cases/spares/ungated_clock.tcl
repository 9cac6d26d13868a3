# Spare flop on the root clock
# expect: clocks

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Move a spare flop's clock to the clk_core port, above every clock gate
set inst [$block findInst spare_4_flop0]
set port [$block findBTerm clk_core]
if {$inst eq "NULL" || $port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "case: FAIL no spare_4_flop0 or no net on clk_core"
    exit 1
}
set pin [$inst findITerm CLK]
$pin disconnect
$pin connect [$port getNet]
puts "case: spare_4_flop0/CLK moved to [[$port getNet] getName]"
write_db $::env(CASE_DATABASE)
