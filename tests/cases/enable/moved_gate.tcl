# Group 1's root gate moved 100 um east along the band, away from its enable logic
# stage: 5_1_grt

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set gate [$block findInst {g_root\[1\].u_root_gate.u_icg}]
if {$gate eq "NULL"} {
    puts "case: no root gate g_root\[1\].u_root_gate"
    exit 1
}
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + 100 * [$block getDbUnitsPerMicron]}] $y
puts "case: g_root\[1\].u_root_gate moved 100 um east"
write_db $::env(CASE_DATABASE)
