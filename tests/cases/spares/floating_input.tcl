# Floating spare input
# expect: inputs

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Take input A of a free spare NAND off its tie net
# A metal-only change may have used spare_0_nand, and the spare check then judges it as a used spare,
# so the case takes the first spare NAND, in cluster order, whose input A is still on its cluster's tie net.
# The gate and its tie net are dont_touch, and the pin cannot move until both are cleared.
set inst NULL
foreach name [lsort -dictionary [lmap candidate [$block getInsts] {
    expr {[regexp {^spare_\d+_nand$} [$candidate getName]] ? [$candidate getName] : [continue]}
}]] {
    set candidate [$block findInst $name]
    set net [[$candidate findITerm A] getNet]
    if {$net ne "NULL" && [$net getName] eq "[regsub {_nand$} $name {}]_low"} {
        set inst $candidate
        break
    }
}
if {$inst eq "NULL"} {
    puts "case: FAIL no free spare NAND"
    exit 1
}
set name [$inst getName]
set pin [$inst findITerm A]
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
puts "case: $name/A left unconnected"
write_db $::env(CASE_DATABASE)
