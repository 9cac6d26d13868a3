# Outline and pins as DEF

foreach name {OUTLINE_DATABASE OUTLINE_MD5 OUTLINE_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "outline_def: FAIL $name is not set"
        exit 2
    }
}
set database $::env(OUTLINE_DATABASE)
if {![file readable $database]} {
    puts "outline_def: FAIL $database is missing"
    exit 2
}

# Refuse any database but the one the DEF stands for
set md5 [lindex [exec md5sum $database] 0]
if {$md5 ne $::env(OUTLINE_MD5)} {
    puts "outline_def: FAIL $database has MD5 $md5, not $::env(OUTLINE_MD5)"
    exit 2
}
read_db $database
set block [ord::get_db_block]
puts "outline_def: $database (MD5 $md5), [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Remove every standard cell, wire and net but the ports' own, which leaves the die, the rows and
# the macros. The macros stay because signoff refuses a start whose netlist holds no cell.
set die [$block getDieArea]
set core [$block getCoreArea]
set port_nets {}
foreach bterm [$block getBTerms] {
    lappend port_nets [$bterm getNet]
}

# Clear dont_touch first, since the spares and their tie nets carry it
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {$net ni $port_nets} {
        odb::dbNet_destroy $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# Check that the outline came through
foreach {name was is} [list die $die [$block getDieArea] core $core [$block getCoreArea]] {
    set before [list [$was xMin] [$was yMin] [$was xMax] [$was yMax]]
    set after [list [$is xMin] [$is yMin] [$is xMax] [$is yMax]]
    if {$before ne $after} {
        puts "outline_def: FAIL the $name area moved from $before to $after"
        exit 1
    }
}
set units [$block getDbUnitsPerMicron]
puts [format "outline_def: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] \
    [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] [llength [$block getRows]]]

# Write the DEF under its header
set written $::env(OUTLINE_DEF).written
write_def $written
set input [open $written]
set body [read $input]
close $input
file delete $written
set output [open $::env(OUTLINE_DEF) w]
puts $output "# Generated file, do not edit. Die, rows, macros and pins of release 1.2's final database,"
puts $output "# 6_final.odb of the variant release_1_2 with MD5 $md5, written by"
puts $output "# scripts/outline_def.tcl through make outline-def. It is the start of the \[frozen\] table in"
puts $output "# signoff/cunner_ilm.toml."
puts -nonewline $output $body
close $output
puts "outline_def: [llength [$block getBTerms]] ports and [llength [$block getInsts]] macros written to $::env(OUTLINE_DEF)"
