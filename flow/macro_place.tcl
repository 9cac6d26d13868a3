# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc width_of {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a distance from the core edge down to whole sites
proc on_sites {offset} {
    global site_width
    return [expr {floor($offset / $site_width + 1e-6) * $site_width}]
}

# Read a lookup SRAM's port and role from its instance name
proc lookup_role {name} {
    set name [string map {\\ {}} $name]
    if {![regexp {port[_\[]?(\d)} $name -> port]} {
        utl::error FLW 1 "macro_place: no lookup port number in $name"
    }
    set index [regexp -nocase {index} $name]
    set pool [regexp -nocase {pool} $name]
    if {$index == $pool} {
        utl::error FLW 2 "macro_place: $name is neither clearly an index nor a pool copy"
    }
    return [list $port [expr {$index ? "index" : "pool"}]]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-60s %-3s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# Sort the lookup SRAMs by port and role
set table_macros [macros_of fakeram7_2048x39]
if {[llength $table_macros] != 8} {
    utl::error FLW 3 "macro_place: expected 8 fakeram7_2048x39, found [llength $table_macros]"
}
foreach inst $table_macros {
    lassign [lookup_role [$inst getName]] port role
    if {[info exists table($port,$role)]} {
        utl::error FLW 4 "macro_place: two $role copies for port $port"
    }
    set table($port,$role) $inst
}

# Place the table row along the north edge
# Each pair faces its pins into a channel that holds the port's pipeline. Pairs stand back to back
# with a gap for the straps.
set pair_gap 4.0
set table_width [width_of $table(0,index)]
set table_height [height_of $table(0,index)]
set core_width [expr {$core_right - $core_left}]
set channel [expr {($core_width - 8 * $table_width - 3 * $pair_gap) / 4}]
set table_y [expr {$core_bottom + floor(($core_top - $core_bottom - $table_height) / $row_height) * $row_height}]
puts [format "macro_place: channel %.3f um, pair gap %.3f um" $channel $pair_gap]
for {set port 0} {$port < 4} {incr port} {
    set index_x [on_sites [expr {$port * (2 * $table_width + $channel + $pair_gap)}]]
    set pool_x [on_sites [expr {$index_x + $table_width + $channel}]]
    place $table($port,index) [expr {$core_left + $index_x}] $table_y MY
    place $table($port,pool) [expr {$core_left + $pool_x}] $table_y R0
}

# Place the band macros on the south edge
# The batch buffer faces the update front end, and the free list and retire list face each other
# across the allocator. The gap keeps the rows between them wider than 14 um after the halos.
set buffer [lindex [macros_of fakeregfile_128x64] 0]
set free_list [lindex [macros_of fakeram_256x128] 0]
set retire_list [lindex [macros_of fakeram7_256x32] 0]
foreach {name inst} [list fakeregfile_128x64 $buffer fakeram_256x128 $free_list fakeram7_256x32 $retire_list] {
    if {$inst eq ""} {
        utl::error FLW 5 "macro_place: no $name"
    }
}
set band_offset 40.0
set allocator_gap 18.0
set buffer_x [on_sites $band_offset]
set free_x [expr {$buffer_x + [on_sites [expr {[width_of $buffer] + $site_width - 1e-6}]]}]
set retire_x [on_sites [expr {$free_x + [width_of $free_list] + $allocator_gap}]]
place $buffer [expr {$core_left + $buffer_x}] $core_bottom R0
place $free_list [expr {$core_left + $free_x}] $core_bottom MY
place $retire_list [expr {$core_left + $retire_x}] $core_bottom R0

# Check the macros against the core and each other
set placed [concat $table_macros [list $buffer $free_list $retire_list]]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 6 "macro_place: [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        utl::error FLW 7 "macro_place: [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 8 "macro_place: [$inst getName] overlaps [$other getName]"
        }
    }
}
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    utl::error FLW 9 "macro_place: $unplaced macros have no place in the floorplan"
}
puts "macro_place: [llength $placed] macros placed and checked"
