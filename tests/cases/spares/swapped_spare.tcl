# Spare flop swapped to SLVT
# expect: placement

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Swap a spare flop to its SLVT twin, as a threshold session would, since the flops are not dont_touch
set inst [$block findInst spare_3_flop1]
set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
if {$inst eq "NULL" || $twin eq "NULL" || ![$inst swapMaster $twin]} {
    puts "case: FAIL spare_3_flop1 could not be swapped to SDFHx1_ASAP7_75t_SL"
    exit 1
}
puts "case: spare_3_flop1 swapped to SDFHx1_ASAP7_75t_SL"
write_db $::env(CASE_DATABASE)
