# Spare tie net names

# Each tie net carries its tie cell's name (spare_<cluster>_tie for both), which a netlist written from
# the database cannot hold: Yosys stops on the clash. Rename every such net to spare_<cluster>_low in
# a copy of the database. Nothing in the layout changes.
read_db $::env(RENAME_INPUT)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^spare_(\d+)_tie$} $name -> cluster] && [$block findInst $name] ne "NULL"} {
        $net rename spare_${cluster}_low
        incr renamed
    }
}
puts "spare_tie_rename: $renamed tie nets renamed"
write_db $::env(RENAME_OUTPUT)
