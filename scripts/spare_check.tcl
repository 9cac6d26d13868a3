# Spare cell check

set failures 0
proc result {item passed detail} {
    global failures
    if {$passed} {
        puts "spares: PASS $item $detail"
    } else {
        puts "spares: FAIL $item $detail"
        incr failures
    }
}

# Exit 2 when the check cannot be made, so that a run that could not be made never reads as a check.
proc give_up {detail} {
    puts "spares: could not run: $detail"
    exit 2
}

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : [clean_name [$net getName]]}]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[clean_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Summarize up to five problems after their count
proc examples {problems} {
    set shown [join [lrange $problems 0 4] {; }]
    return [expr {[llength $problems] > 5 ? "$shown; ..." : $shown}]
}

if {[catch {

# Read the inputs
foreach name {SPARES_DATABASE SPARES_REFERENCE SPARES_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    if {![file readable $::env($name)]} {
        give_up "$::env($name) is missing"
    }
}

# Take the spares that a metal-only change has used, when a list is named
# A named list that is missing is a check that cannot be made, not an empty list.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file readable $::env(SPARES_USED)]} {
        give_up "$::env(SPARES_USED) is missing"
    }
    set listing [open $::env(SPARES_USED)]
    while {[gets $listing line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {![regexp {^spare_\d+_[a-z]+\d?$} $line]} {
            give_up "unparsed line in $::env(SPARES_USED): $line"
        }
        dict set used $line 1
    }
    close $listing
    puts "spares: used list $::env(SPARES_USED), [dict size $used] spares"
} else {
    puts "spares: no used list, every spare is taken as free"
}

# Take the spares of the placed database
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(SPARES_REFERENCE)
if {[$reference_db getChip] eq "NULL" || [[$reference_db getChip] getBlock] eq "NULL"} {
    give_up "$::env(SPARES_REFERENCE) holds no design"
}
set reference [dict create]
foreach inst [[[$reference_db getChip] getBlock] getInsts] {
    set name [clean_name [$inst getName]]
    if {[string match spare_* $name]} {
        dict set reference $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
if {[dict size $reference] == 0} {
    give_up "$::env(SPARES_REFERENCE) holds no spare_* instances"
}
puts "spares: reference $::env(SPARES_REFERENCE), [dict size $reference] spares"

# Read the final database
read_db $::env(SPARES_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(SPARES_DATABASE) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
puts "spares: final $::env(SPARES_DATABASE)"

# Sort the spares by cluster and cell
# A name outside the spare_<cluster>_<role> pattern is reported with the placement.
set spares {}
set strangers {}
set by_cell [dict create]
set registers {}
foreach inst [$block getInsts] {
    set name [clean_name [$inst getName]]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(\d+)_([a-z]+\d?)$} $name -> cluster role]} {
            lappend strangers $name
            continue
        }
        lappend spares $inst
        set cluster_named($name) $cluster
        set cluster_of($inst) $cluster
        set role_of($inst) $role
        lappend members($cluster) $inst
        dict incr by_cell [$master getName]
    } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $inst
    }
}
if {[llength $registers] == 0} {
    give_up "the final database holds no registers"
}

# Print the count by cell
foreach cell [lsort [dict keys $by_cell]] {
    puts "spares: cell $cell [dict get $by_cell $cell]"
}

# Print each cluster with the centre of its cells' bounding box
set centres {}
foreach cluster [lsort -integer [array names members]] {
    set left inf
    set bottom inf
    set right -inf
    set top -inf
    foreach inst $members($cluster) {
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    lappend centres [list $cluster $x $y]
    puts [format "spares: cluster %d at (%.2f, %.2f) um, %d cells" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [llength $members($cluster)]]
}
puts "spares: [llength $spares] spares in [llength $centres] clusters"

# Find the register farthest from its nearest cluster
set farthest 0.0
set farthest_name ""
set farthest_cluster ""
foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    set nearest_cluster ""
    foreach centre $centres {
        lassign $centre cluster cluster_x cluster_y
        set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [clean_name [$inst getName]]
        set farthest_cluster $nearest_cluster
    }
}
if {[llength $centres] > 0} {
    puts [format "spares: largest distance %.2f um from a register to its nearest cluster, %s to cluster %s, over %d registers" \
        [expr {$farthest / $dbu}] $farthest_name $farthest_cluster [llength $registers]]
} else {
    puts "spares: no cluster to measure [llength $registers] registers against"
}

# Check that each used spare is wired in whole: every input on a driven net, every output on a net with loads
set used_problems {}
set used_count 0
foreach inst $spares {
    set name [clean_name [$inst getName]]
    if {![dict exists $used $name]} {
        continue
    }
    incr used_count
    foreach iterm [signal_pins $inst INPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
            lappend used_problems "[pin_name $iterm] undriven on [net_name $net]"
        }
    }
    foreach iterm [signal_pins $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend used_problems "[pin_name $iterm] drives no load on [net_name $net]"
        }
    }
}
foreach name [dict keys $used] {
    if {![info exists cluster_named($name)]} {
        lappend used_problems "$name is listed but not in the final database"
    }
}
result used [expr {[llength $used_problems] == 0}] \
    "[dict size $used] spares listed as used by metal changes, $used_count found, [llength $used_problems] not wired in whole [examples $used_problems]"
puts "spares: [expr {[llength $spares] - $used_count}] spares free, $used_count used"

# Check that every free spare's input is on its own cluster's tie net, and every clock pin on a net
set floating {}
foreach inst $spares {
    if {[dict exists $used [clean_name [$inst getName]]]} {
        continue
    }
    set tie spare_$cluster_of($inst)_low
    foreach iterm [signal_pins $inst INPUT] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {$net eq "NULL"} {
                lappend floating "[pin_name $iterm] unconnected"
            }
        } elseif {[net_name $net] ne $tie} {
            lappend floating "[pin_name $iterm] on [net_name $net]"
        }
    }
}
result inputs [expr {[llength $floating] == 0}] \
    "[llength $floating] spare inputs off their cluster's tie net [examples $floating]"

# Check that no free spare's output drives a net other than the tie net, and that each tie net stays in its cluster
set driving {}
set tie_nets {}
foreach inst $spares {
    if {[dict exists $used [clean_name [$inst getName]]]} {
        continue
    }
    set tie spare_$cluster_of($inst)_low
    foreach iterm [signal_pins $inst OUTPUT] {
        set net [$iterm getNet]
        if {$role_of($inst) eq "tie" && [net_name $net] eq $tie} {
            lappend tie_nets $net
        } elseif {$net ne "NULL"} {
            lappend driving "[pin_name $iterm] drives [net_name $net]"
        }
    }
}
foreach net $tie_nets {
    regexp {^spare_(\d+)_low$} [net_name $net] -> cluster
    foreach iterm [$net getITerms] {
        if {![string match spare_${cluster}_* [clean_name [[$iterm getInst] getName]]]} {
            lappend driving "[net_name $net] reaches [pin_name $iterm]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend driving "[net_name $net] reaches the port [$bterm getName]"
    }
}
result outputs [expr {[llength $driving] == 0}] \
    "[llength $tie_nets] tie nets, [llength $driving] spare outputs or tie nets reaching logic [examples $driving]"

# Check every spare of the placed database for its master, location and orientation
set changed {}
foreach inst $spares {
    set final([clean_name [$inst getName]]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
dict for {name placed} $reference {
    if {![info exists final($name)]} {
        lappend changed "$name missing"
    } elseif {$final($name) ne $placed} {
        lappend changed "$name was $placed, is $final($name)"
    }
}
foreach name [array names final] {
    if {![dict exists $reference $name]} {
        lappend changed "$name not in the placed database"
    }
}
foreach name $strangers {
    lappend changed "$name is not named as a spare of a cluster"
}
result placement [expr {[llength $changed] == 0}] \
    "[dict size $reference] spares placed, [array size final] in the final database, [llength $changed] missing or changed [examples $changed]"

# Collect the chain nets from the chain list, through any buffers in front of a scan input
# The walk stops at a spare, so that a spare wired into the chain path is not taken for a chain buffer.
# Names in the list carry no escapes, so the database names are cleaned to match them.
foreach inst [$block getInsts] {
    set inst_named([clean_name [$inst getName]]) $inst
}
set listed_spares {}
set chain_nets [dict create]
set entry_nets {}
set chains [open $::env(SPARES_CHAINS)]
set line_number 0
while {[gets $chains line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 6 || ![string is integer -strict [lindex $line 0]] || [lindex $line 3] ni {flop lockup}} {
        give_up "unparsed line $line_number of $::env(SPARES_CHAINS): $line"
    }
    lassign $line chain position name kind
    if {[string match spare_* $name]} {
        lappend listed_spares $name
    }
    if {![info exists inst_named($name)]} {
        give_up "$name of chain $chain is not in the final database"
    }
    set inst $inst_named($name)
    if {$kind eq "flop"} {
        lassign {SI QN} input output
    } else {
        lassign {D Q} input output
    }
    lappend entry_nets [[$inst findITerm $input] getNet]
    dict set chain_nets [[$inst findITerm $output] getNet] $chain
    set chain_count($chain) 1
}
close $chains
if {[array size chain_count] == 0} {
    give_up "$::env(SPARES_CHAINS) lists no chain"
}
foreach chain [array names chain_count] {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            give_up "chain $chain has no net on $port"
        }
        lappend entry_nets [$bterm getNet]
    }
}
foreach net $entry_nets {
    for {set depth 0} {$depth < 8 && $net ne "NULL" && ![dict exists $chain_nets $net]} {incr depth} {
        dict set chain_nets $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [info exists cluster_of([$driver getInst])] ||
            ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
    }
}

# Check that no spare flop is on a chain net or in the chain list
set chained {}
foreach inst $spares {
    foreach pin {SI QN} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $chain_nets [$iterm getNet]]} {
            lappend chained "[pin_name $iterm] on the chain net [net_name [$iterm getNet]]"
        }
    }
}
foreach name $listed_spares {
    lappend chained "$name in the chain list"
}
result chains [expr {[llength $chained] == 0}] \
    "[dict size $chain_nets] nets in [array size chain_count] chains, [llength $chained] spares in a chain [examples $chained]"

# Trace each spare flop's clock up through the tree's buffers to a clock gate
set ungated {}
set gates [dict create]
set spare_flops 0
foreach inst $spares {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    incr spare_flops
    set net [$clock_pin getNet]
    set gate ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [clean_name [[$driver getInst] getName]]
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            break
        }
        set net [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
    }
    if {$gate eq ""} {
        lappend ungated "[pin_name $clock_pin] from [net_name $net]"
    } else {
        dict incr gates $gate
    }
}
result clocks [expr {$spare_flops > 0 && [llength $ungated] == 0}] \
    "$spare_flops spare flops, [llength $ungated] not behind a clock gate, [dict size $gates] gates clock the rest [examples $ungated]"

} message]} {
    give_up "script error: $message"
}

if {$failures > 0} {
    puts "spares: $failures items failed"
    exit 1
}
puts "spares: every item passed"
exit 0
