# Root mux input slew

# The ECO's second round puts a BUFx8 beside each root mux input that is slow, which leaves the long
# wire ahead of that buffer. On run H the clone of group 3's root mux stands at the north edge, and
# its scan_mode buffer reads 338 ps at its input against the 320 ps limit, at the end of about 330 um
# from the scan_mode input buffer on the south edge. This change splits every such wire of more than
# 200 um at the spare BUFx8 nearest its middle. scan_mode is held in both modes, so no path moves.
# make signoff runs it as the metal ECO stage's change on the repaired database (flow-metal).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set longest [expr {200 * $units}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the spare buffers still on their tie nets
set free_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_buf$} [$inst getName]] && [[[$inst findITerm A] getNet] getName] eq [string map {_buf _low} [$inst getName]]} {
        lappend free_buffers $inst
    }
}

# Split each long root mux input wire at the spare nearest its middle
set split 0
foreach inst [$block getInsts] {
    if {![string match mux_input_* [$inst getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
        continue
    }
    lassign [centre $inst] load_x load_y
    lassign [centre [$source getInst]] driver_x driver_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $longest} {
        continue
    }
    set middle_x [expr {($load_x + $driver_x) / 2}]
    set middle_y [expr {($load_y + $driver_y) / 2}]
    set best ""
    set best_distance inf
    foreach spare $free_buffers {
        lassign [centre $spare] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$distance < $best_distance && [lsearch -exact $free_buffers $spare] >= 0} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 110 "root_mux_slew: no free spare buffer for [$inst getName]"
    }
    set free_buffers [lsearch -all -inline -not -exact $free_buffers $best]

    # Lift dont_touch from the spare and its tie net while they are rewired
    set tie [[$best findITerm A] getNet]
    $tie setDoNotTouch 0
    $best setDoNotTouch 0
    [$best findITerm A] disconnect
    [$best findITerm A] connect $net
    set upper [odb::dbNet_create $block "[$best getName]_out"]
    [$best findITerm Y] connect $upper
    $input disconnect
    $input connect $upper
    $tie setDoNotTouch 1
    $best setDoNotTouch 1
    puts [format "root_mux_slew: [$inst getName] fed through [$best getName], %.0f um from the wire's middle" \
        [expr {$best_distance / double($units)}]]
    incr split
}
if {$split == 0} {
    utl::error FLW 111 "root_mux_slew: no root mux input wire is longer than [expr {$longest / $units}] um"
}
