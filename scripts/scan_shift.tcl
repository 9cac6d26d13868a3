# Scan shift netlist

foreach name {SCAN_DATABASE SCAN_NETLIST SCAN_MASTERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_shift: FAIL $name is not set"
        exit 1
    }
}
if {![file readable $::env(SCAN_DATABASE)]} {
    puts "scan_shift: FAIL $::env(SCAN_DATABASE) is missing"
    exit 1
}
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "scan_shift: FAIL $::env(SCAN_DATABASE) holds no design"
    exit 1
}

# Spoil the copy in memory for a case
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    puts "scan_shift: case [file tail $::env(SCAN_CASE)]"
    source $::env(SCAN_CASE)
}

# Leave the spare cells out of the netlist
# Spares (spare_*) join no chain and have every input tied, so they are removed from the copy in memory
# and their tie nets with them. The gates and tie nets are dont_touch, which must be cleared first.
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}
set spare_count 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        if {[[$inst getMaster] isSequential]} {
            incr spare_flops
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $tie_nets {
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan_shift: spares: $spare_count instances, $spare_flops of them flops, left out of the netlist"

# List the masters, so that each gets a model
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr masters [$master getName]
}
set listing [open $::env(SCAN_MASTERS) w]
dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    set kind physical
    if {[$master isBlock]} {
        set kind macro
    } else {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                set kind cell
            }
        }
    }
    puts $listing "$name $kind $count"
}
close $listing
puts "scan_shift: [$block getName] holds [llength [$block getInsts]] instances of [dict size $masters] masters"

write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: netlist written to $::env(SCAN_NETLIST)"
