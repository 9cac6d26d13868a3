# Metal-only change

read_db $::env(METAL_ECO_START)
set block [ord::get_db_block]
set work $::env(METAL_ECO_WORK)

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc inst_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Record cells and connections before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set spares_before [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares_before [$inst getName] [inst_nets $inst]
    }
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
write_def $work/start.def

puts "metal_eco: change [file tail $::env(METAL_ECO_CHANGE)] on [file tail $::env(METAL_ECO_START)]"
source $::env(METAL_ECO_CHANGE)

# Refuse new, removed, resized or moved cells
set refused 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "metal_eco: FAIL cell $name was added"
        incr refused
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        puts "metal_eco: FAIL cell $name was resized or moved"
        incr refused
    }
    dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
    puts "metal_eco: FAIL cell $name was removed"
    incr refused
}

# A net is touched when its pins changed, or when the change made it
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name]} {
        lappend touched $net
    } elseif {[dict get $pins_before $name] ne [net_pins $net]} {
        lappend touched $net
    }
    dict unset pins_before $name
}
foreach name [dict keys $pins_before] {
    puts "metal_eco: FAIL net $name was removed"
    incr refused
}
foreach net $touched {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        puts "metal_eco: FAIL supply or special net [$net getName] was rewired"
        incr refused
    }
}
if {[llength $touched] == 0} {
    puts "metal_eco: FAIL the change rewires no net"
    incr refused
}
if {$refused} {
    utl::error FLW 90 "metal_eco: the change is not metal-only ($refused findings)"
}

# Open the touched nets, and list them for the route
set listing [open $work/touched.txt w]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $listing [$net getName]
    puts "metal_eco: touched [$net getName], [llength [net_pins $net]] pins"
}
close $listing
puts "metal_eco: [llength $touched] nets touched"

# List the spares whose pins the change rewired, for the spare check
set listing [open $work/spares_used.txt w]
puts $listing "# spares rewired by [file tail $::env(METAL_ECO_CHANGE)], written by the metal ECO stage"
dict for {name nets} $spares_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [inst_nets $inst] ne $nets} {
        puts $listing $name
        puts "metal_eco: spare $name used"
    }
}
close $listing

write_def $work/patched.def
write_db $work/patched.odb
