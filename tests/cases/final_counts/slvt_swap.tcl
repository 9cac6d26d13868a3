# SLVT swap
# expect: slvt_share

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Swap every RVT logic cell for its SLVT twin, which brings the share to about 75%
# The spares are dont_touch and out of the share, so they keep their masters.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name] &&
        ![string match spare_* [$inst getName]]} {
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
            puts "case: FAIL no SLVT twin for $name"
            exit 1
        }
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
write_db $::env(CASE_DATABASE)
