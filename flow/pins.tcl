# Pin sides and regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the channel of each lookup port between its index and pool copies
set table_bottom $die_right
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram7_2048x39"} {
        if {![regexp {port[_\[]?(\d)} $name -> port]} {
            utl::error FLW 40 "pins: no lookup port number in $name"
        }
        if {[$inst getOrient] eq "MY"} {
            set channel_left($port) [microns [$box xMax]]
        } else {
            set channel_right($port) [microns [$box xMin]]
        }
        set table_bottom [expr {min($table_bottom, [microns [$box yMin]])}]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend band_right [microns [$box xMax]]
    }
}
set band_right [tcl::mathfunc::max {*}$band_right]

# Sort the ports by unit
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    if {![info exists base] || $base eq ""} {
        set base $name
    }
    switch -glob -- $base {
        lookup_offset { lappend north([expr {$bit / 11}]) $name }
        lookup_result_entry { lappend north([expr {$bit / 32}]) $name }
        lookup_* { lappend north($bit) $name }
        update_* { lappend west_update $name }
        reg_* - clk_reg - rst_reg_n { lappend west_register $name }
        default { lappend south $name }
    }
    unset base
}

# Place each lookup port above its channel, one pin pitch clear of the macros
for {set port 0} {$port < 4} {incr port} {
    set left [expr {$channel_left($port) + 1.0}]
    set right [expr {$channel_right($port) - 1.0}]
    set_io_pin_constraint -pin_names $north($port) -region [format "top:%.3f-%.3f" $left $right]
    puts [format "pins: port %d, %d pins on the north edge from %.3f to %.3f" $port [llength $north($port)] $left $right]
}

# Place the update stream above the register port on the west edge, below the table
set band_top [expr {$table_bottom - 2.0}]
set band_middle [expr {$band_top / 2.0}]
set_io_pin_constraint -pin_names $west_update -region [format "left:%.3f-%.3f" $band_middle $band_top]
set_io_pin_constraint -pin_names $west_register -region [format "left:%.3f-%.3f" 2.0 $band_middle]
puts "pins: [llength $west_update] update and [llength $west_register] register pins on the west edge"

# Place clocks, resets and scan on the south edge, east of the band macros
set south_left [expr {$band_right + 4.0}]
set south_right [expr {$die_right - 4.0}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $south_left $south_right]
puts "pins: [llength $south] pins on the south edge"
