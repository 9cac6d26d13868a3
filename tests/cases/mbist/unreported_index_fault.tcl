# Unreported index fault
# expect: g_port[0].u_index_ram.u_macro

# Cut the D pin of the flop behind MBIST_STATUS.FAIL[16], so that a fault in index copy 0
# is seen by its compare but never reported
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match {g_port\[0\].u_index_mbist.fail$*} [string map {\\ {}} [$inst getName]]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    puts "case: FAIL found [llength $flops] fail flops of index copy 0"
    exit 1
}
set flop [lindex $flops 0]
[$flop findITerm D] disconnect
puts "case: D of [$flop getName] disconnected"
