# Splice the new wires into the patched database

# A later round splices only the nets that it routed again into the round before's result
set work $::env(METAL_ECO_WORK)
set database $work/patched.odb
set list_file $work/touched.txt
if {[file exists $work/reroute.txt]} {
    set database $::env(METAL_ECO_OUTPUT)
    set list_file $work/reroute.txt
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source $::env(PROJECT_DIR)/flow/metal_eco_wires.tcl
set touched [read_names $list_file]

# Collect the touched nets' entries from the routed DEF
set entries [net_entries $work/routed.def $touched]

set spliced 0
dict for {name text} $entries {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 96 "metal_eco: net $name is missing in the patched database"
    }
    if {[$net getWire] ne "NULL"} {
        if {$list_file eq "$work/touched.txt"} {
            utl::error FLW 98 "metal_eco: net $name still has wires in the patched database"
        }
        odb::dbWire_destroy [$net getWire]
    }
    incr spliced [encode_routing $net [string map {( " ( " ) " ) "} $text]]
}
puts "metal_eco: wires of $spliced of [dict size $touched] touched nets spliced"
if {[dict size $entries] != [dict size $touched]} {
    utl::error FLW 97 "metal_eco: the routed DEF holds [dict size $entries] of [dict size $touched] touched nets"
}
write_db $::env(METAL_ECO_OUTPUT)
