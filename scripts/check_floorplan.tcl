# Floorplan and scan check

set failures 0
proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "check_floorplan: PASS $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr failures
    }
}

proc give_up {detail} {
    puts "check_floorplan: FAIL input: $detail"
    exit 1
}

# Read the inputs
foreach name {RESULTS_DIR CHECK_DATABASE TARGET_UTILIZATION MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
              MAX_ROUTING_LAYER SCAN_CHAINS SCAN_GROUPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set database $::env(CHECK_DATABASE)
if {[file pathtype $database] ne "absolute"} {
    set database $::env(RESULTS_DIR)/$database
}
set chain_file [file join [file dirname $database] scan_chains.txt]
foreach file [list $database $chain_file] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $database"

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

# Sort the instances
# Spare cells (spare_*) are counted apart and left out of the utilization and the chains, because
# they are added after sizing and never join a chain. Their halo check is the same as any cell's.
set macros {}
set cells {}
set spares {}
set spare_flops 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        set spare($inst) 1
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isSequential]} {
            incr spare_flops
        }
    }
}
puts [format "check_floorplan: spares: %d instances, %d of them flops, %.1f um2, left out of utilization and chains" \
    [llength $spares] $spare_flops $spare_area]

# Check utilization of cells, taps and macros
set tolerance 3.0
set used 0.0
foreach inst [$block getInsts] {
    if {[info exists spare($inst)]} {
        continue
    }
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - $::env(TARGET_UTILIZATION)) <= $tolerance}] \
    [format "%.1f%% of a %.1f by %.1f um core, target %s%% within %.1f points" $utilization \
        [microns [$core dx]] [microns [$core dy]] $::env(TARGET_UTILIZATION) $tolerance]

# Check that halos keep rows and cells out
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
set intruder_names {}
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set right [expr {[$box xMax] + $halo_x}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
            incr intruders
            lappend intruder_names [$row getName]
        }
    }
    foreach cell $cells {
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            incr intruders
            lappend intruder_names [$cell getName]
        }
    }
}
result halos [expr {$intruders == 0 && [llength $macros] == 11}] \
    "[llength $macros] macros, $intruders rows or cells inside a macro or its $::env(MACRO_ROWS_HALO_X) um halo [lrange $intruder_names 0 4]"

# Check macro orientation and row order
set table {}
set band {}
foreach macro $macros {
    set name [clean_name [$macro getName]]
    set master [[$macro getMaster] getName]
    set box [$macro getBBox]
    if {$master eq "fakeram7_2048x39"} {
        set port ?
        regexp {port[_\[]?(\d)} $name -> port
        set role [expr {[regexp -nocase index $name] ? "index" : ([regexp -nocase pool $name] ? "pool" : "?")}]
        lappend table [list [$box xMin] $port $role [$macro getOrient] [$box yMax] $name]
    } else {
        lappend band [list [$box xMin] $master [$macro getOrient] [$box yMin]]
    }
}
set expected_table {}
for {set port 0} {$port < 4} {incr port} {
    lappend expected_table "$port index MY" "$port pool R0"
}
set found_table [lmap entry [lsort -integer -index 0 $table] {lrange $entry 1 3}]
set row_top [expr {[llength $table] ? [tcl::mathfunc::min {*}[lmap entry $table {lindex $entry 4}]] : 0}]
set row_flat 1
foreach entry $table {
    if {[lindex $entry 4] != $row_top || [$core yMax] - $row_top > 0.27 * $dbu} {
        set row_flat 0
    }
}
result table_row [expr {$found_table eq $expected_table && $row_flat}] \
    "west to east [join $found_table {, }]; one row along the north edge: [expr {$row_flat ? "yes" : "no"}]"
set expected_band {{fakeregfile_128x64 R0} {fakeram_256x128 MY} {fakeram7_256x32 R0}}
set found_band [lmap entry [lsort -integer -index 0 $band] {lrange $entry 1 2}]
set band_flush 1
foreach entry $band {
    if {[lindex $entry 3] != [$core yMin]} {
        set band_flush 0
    }
}
result band_macros [expr {$found_band eq $expected_band && $band_flush}] \
    "west to east [join $found_band {, }]; on the south edge: [expr {$band_flush ? "yes" : "no"}]"

# Find each lookup port's channel between its copies
foreach entry $table {
    lassign $entry x port role orient
    foreach macro $macros {
        if {[clean_name [$macro getName]] eq [lindex $entry 5]} {
            if {$role eq "index"} {
                set channel_left($port) [[$macro getBBox] xMax]
            } else {
                set channel_right($port) [[$macro getBBox] xMin]
            }
        }
    }
}

# Check pin sides per prefix
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}
set misplaced {}
array set side_count {north 0 south 0 west 0 east 0 inside 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [side_of $bterm]
    incr side_count($side)
    set bit 0
    set base $name
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    switch -glob -- $base {
        lookup_offset { set wanted north; set port [expr {$bit / 11}] }
        lookup_result_entry { set wanted north; set port [expr {$bit / 32}] }
        lookup_* { set wanted north; set port $bit }
        update_* - reg_* - clk_reg - rst_reg_n { set wanted west }
        default { set wanted south }
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on the $side edge"
    } elseif {$wanted eq "north"} {
        set box [$bterm getBBox]
        if {![info exists channel_left($port)] || [$box xMin] < $channel_left($port) || [$box xMax] > $channel_right($port)} {
            lappend misplaced "$name outside channel $port"
        }
    }
}
result pins [expr {[llength $misplaced] == 0 && $side_count(north) == 192 && $side_count(west) == 164 && $side_count(south) == 40}] \
    "north $side_count(north), west $side_count(west), south $side_count(south), east $side_count(east); [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Check the routing layers
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
            lappend high [$net getName]
            break
        }
    }
}
result layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && [llength $high] == 0}] \
    "signals up to $::env(MAX_ROUTING_LAYER), [llength $high] pins or wires above it [lrange $high 0 4]"

# Trace the scan chains through the database
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_ports {net} {
    set seen {}
    set pending [list $net]
    set ports {}
    while {[llength $pending] > 0 && [llength $seen] < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend pending [[$inst findITerm CLK] getNet]
        } elseif {![regexp {^(SDF|DFF|DLL|DHL)} $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pending [$iterm getNet]
                }
            }
        }
    }
    return $ports
}

proc group_of {inst} {
    set ports [clock_ports [[$inst findITerm CLK] getNet]]
    if {"clk_reg" in $ports} {
        return register
    }
    foreach port $ports {
        if {[regexp {^shift_clk(\d)$} $port -> group]} {
            return $group
        }
    }
    return none
}

# Find the next scan pin and the ports behind a chain net
proc next_link {net} {
    set pending [list $net]
    set found ""
    set ports {}
    for {set depth 0} {$depth < 8 && [llength $pending] > 0} {incr depth} {
        set nets $pending
        set pending {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set reader [$iterm getInst]
                set master [[$reader getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                    set found $iterm
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$reader getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
        if {$found ne ""} {
            break
        }
    }
    return [list $found $ports]
}

# Sort the flops and walk each chain from its scan_in
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[info exists spare($inst)]} {
        continue
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL)} $master]} {
        lappend plain_flops $inst
    }
}
set chain_count $::env(SCAN_CHAINS)
set groups $::env(SCAN_GROUPS)
set per_group [expr {$chain_count / $groups}]
set lengths {}
set chain_problems {}
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / $per_group}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        lappend chain_problems "chain $chain has no ports"
        lappend lengths 0
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set sequence {}
    while {1} {
        lassign [next_link $net] next reached
        if {$next eq ""} {
            break
        }
        set inst [$next getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend sequence lockup
            set net [[$inst findITerm Q] getNet]
        } elseif {[info exists spare($inst)]} {
            lappend chain_problems "chain $chain holds the spare [$inst getName]"
            set net [[$inst findITerm QN] getNet]
        } else {
            incr length
            incr visited
            set last $inst
            set owner [group_of $inst]
            lappend sequence [expr {$owner eq "register" ? "register" : "core"}]
            if {$owner ne $group && !($owner eq "register" && $group == 0)} {
                lappend chain_problems "chain $chain of group $group holds [$inst getName] of group $owner"
            }
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL" || $length > 100000} {
            break
        }
    }
    lassign [next_link $net] next reached
    if {[$scan_out getName] ni $reached} {
        lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [regexp {stage1(\$[^.]*)?$} [clean_name [$last getName]]]} {
        lappend chain_problems "chain $chain ends on the first stage [$last getName]"
    }
    set collapsed {}
    foreach step $sequence {
        if {[lindex $collapsed end] ne $step || $step eq "lockup"} {
            lappend collapsed $step
        }
    }
    if {"register" in $sequence} {
        set register_chains($chain) 1
        if {$collapsed ne {core lockup register lockup core}} {
            lappend chain_problems "chain $chain runs [join $collapsed { }], not one register segment between lockups"
        }
    } elseif {"lockup" in $sequence} {
        lappend chain_problems "chain $chain has a lockup without the register front end"
    }
    lappend lengths $length
}
set register_flops 0
foreach inst $scan_flops {
    if {[group_of $inst] eq "register"} {
        incr register_flops
    }
}
if {$register_flops > 0 && [array size register_chains] != 1} {
    lappend chain_problems "the register front end lies in [array size register_chains] chains"
}
set unchained [expr {[llength $scan_flops] - $visited}]
if {$unchained != 0} {
    lappend chain_problems "$unchained scan flops lie in no chain"
}
if {[info exists plain_flops]} {
    lappend chain_problems "[llength $plain_flops] flops have no scan"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 4} {
    lappend chain_problems "lengths differ by $spread flops"
}
set handoff [open $chain_file]
set listed 0
while {[gets $handoff line] >= 0} {
    if {[lindex $line 3] eq "flop"} {
        incr listed
    }
}
close $handoff
if {$listed != $visited} {
    lappend chain_problems "the hand-off file lists $listed flops and the chains hold $visited"
}
result chains [expr {[llength $chain_problems] == 0}] \
    "$chain_count chains, $per_group in each of $groups groups, lengths $lengths; [join [lrange $chain_problems 0 4] {; }]"

# Check that every flop keeps the clock enables that synthesis gave it
# Scan insertion moves flops between groups and copies their gates onto the receiving mux. A flop
# clocks in func mode only when every gate above it is open, so each gate between the flop and its
# mux must take the same enable and test enable as before scan insertion. Each enable is named by
# the first cell behind it that is not a buffer, or by the constant of a tie cell, since repair
# buffers enable nets and splits tie cells. The floorplan database is the last one before scan.
proc enable_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "undriven [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIEHI* $master]} {
            return 1
        } elseif {[string match TIELO* $master]} {
            return 0
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    set net [$iterm getNet]
                }
            }
            continue
        }
        return "[clean_name [$inst getName]]/[[$driver getMTerm] getName]"
    }
    return "buffers beyond 32 levels"
}

proc flop_enables {flop} {
    set enables {}
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend enables [enable_source [[$inst findITerm ENA] getNet]] [enable_source [[$inst findITerm SE] getNet]]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    set net [$iterm getNet]
                }
            }
        } else {
            break
        }
    }
    return $enables
}

set reference_path [file join $::env(RESULTS_DIR) 2_floorplan.odb]
if {![file readable $reference_path]} {
    give_up "$reference_path is missing"
}
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference_path
if {[$reference_db getChip] eq "NULL" || [[$reference_db getChip] getBlock] eq "NULL"} {
    give_up "$reference_path holds no design"
}
set reference_block [[$reference_db getChip] getBlock]
set compared 0
set enable_problems {}
foreach inst [concat $scan_flops [expr {[info exists plain_flops] ? $plain_flops : {}}]] {
    set before [$reference_block findInst [$inst getName]]
    if {$before eq "NULL"} {
        lappend enable_problems "[clean_name [$inst getName]] is not in the floorplan database"
        continue
    }
    set now [flop_enables $inst]
    set then [flop_enables $before]
    incr compared
    if {$now ne $then} {
        lappend enable_problems "[clean_name [$inst getName]] is gated by {$now}, before scan by {$then}"
    }
}
result "clock enables" [expr {$compared > 0 && [llength $enable_problems] == 0}] \
    "$compared flops against [file tail $reference_path], [llength $enable_problems] differ; [join [lrange $enable_problems 0 2] {; }]"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
