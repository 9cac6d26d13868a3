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
