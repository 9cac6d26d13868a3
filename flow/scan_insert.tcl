# Scan insertion

# ORFS sources this file inside a procedure, so the names that the procedures share are global.
global clock_roots group_count flops group_of second_stage new_is_second
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set group_count $::env(SCAN_GROUPS)
set chains_per_group [expr {$chain_count / $group_count}]
set fixed_units {g_port lookup_port bank}
puts "scan_insert: $chain_count chains in $group_count shift groups"

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend found $iterm
        }
    }
    return $found
}

# Find the ports behind a net through combinational cells
proc ports_behind {net {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$driver eq "" || $depth > 8} {
        return $found
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return $found
    }
    foreach iterm [signal_inputs $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend found {*}[ports_behind [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $found]
}

# Walk a clock net up to its root through gates, buffers and inverters: the clock gates passed, the
# flop's own first, and the root net
proc clock_walk {net} {
    set gates {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        break
    }
    return [list $gates $net]
}

# Trace a clock net to its root, and name the ports behind the root
proc clock_root {net} {
    global clock_roots
    if {![info exists clock_roots($net)]} {
        set root [lindex [clock_walk $net] 1]
        set clock_roots($net) [list $root [ports_behind $root]]
    }
    return $clock_roots($net)
}

# Name the shift group of a root, or register for the register front end
proc group_of_root {ports} {
    global group_count
    if {"clk_reg" in $ports} {
        return register
    }
    for {set group 0} {$group < $group_count} {incr group} {
        if {"shift_clk$group" in $ports} {
            return $group
        }
    }
    return ""
}

# Collect the flops and their groups
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {![string match DFFHQN* [$master getName]]} {
        utl::error FLW 50 "scan_insert: [$inst getName] is a [$master getName], which has no scan twin"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 51 "scan_insert: [$inst getName] has no clock"
    }
    lassign [clock_root $clock_net] root ports
    set group [group_of_root $ports]
    if {$group eq ""} {
        utl::error FLW 52 "scan_insert: [$inst getName] is clocked from [$root getName], which reaches no shift clock ($ports)"
    }
    set group_of($inst) $group
    if {$group ne "register"} {
        set root_net($group) $root
    }
    lappend flops $inst
}
for {set group 0} {$group < $group_count} {incr group} {
    if {![info exists root_net($group)]} {
        utl::error FLW 53 "scan_insert: no flop is clocked from shift group $group"
    }
}

# Find each group's root gate below its mux
# The walk above ends at the mux output, above the root gate. A flop moved to another group keeps
# its own group's root enable: it hangs on a copy of its own root gate that the receiving mux clocks,
# so that it clocks in func mode exactly when it did before the move, and in shift mode with the
# receiving group's shift clock. On the receiving group's root gate it would stop whenever that
# group idles while its own group works, and on the mux it would clock at idle.
for {set group 0} {$group < $group_count} {incr group} {
    set root_gate($group) [$block findInst "g_root\\\[$group\\\].u_root_gate.u_icg"]
    if {$root_gate($group) eq "NULL"} {
        utl::error FLW 62 "scan_insert: no root gate g_root\[$group\].u_root_gate"
    }
    if {[[$root_gate($group) findITerm CLK] getNet] ne $root_net($group)} {
        utl::error FLW 63 "scan_insert: g_root\[$group\].u_root_gate is not clocked from [$root_net($group) getName]"
    }
}

# List the clock gates between a flop and its group's mux output, the flop's own gate first
proc gate_chain {inst} {
    return [lindex [clock_walk [[$inst findITerm CLK] getNet]] 0]
}

# Name the enable and test enable nets of a flop's gates, so that a move can be checked to keep them
proc gate_enables {inst} {
    set enables {}
    foreach gate [gate_chain $inst] {
        lappend enables [[[$gate findITerm ENA] getNet] getName] [[[$gate findITerm SE] getNet] getName]
    }
    return $enables
}

# Find the flop whose D follows a first stage
proc second_stage_of {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set reader [$iterm getInst]
                set master [$reader getMaster]
                if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $reader
                } elseif {![$master isSequential] && [llength [signal_inputs $reader]] == 1} {
                    foreach output [$reader getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    set found [lsort -unique $found]
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Pair each synchronizer's first stage with its second, so that the chain keeps them adjacent
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {stage1(\$[^.]*)?$} [clean_name $name]]} {
        set partner [second_stage_of $inst]
        if {$partner eq ""} {
            utl::error FLW 54 "scan_insert: no single second stage behind $name"
        }
        set second_stage($inst) $partner
        set is_second($partner) 1
    }
}

proc group_flops {group} {
    global flops group_of
    set found {}
    foreach inst $flops {
        if {$group_of($inst) eq $group} {
            lappend found $inst
        }
    }
    return $found
}

proc group_size {group} {
    set size [llength [group_flops $group]]
    if {$group == 0} {
        incr size [llength [group_flops register]]
    }
    return $size
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [center_of $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Balance the groups by moving flops of shared units to the groups that are short
# A flop that hangs on a branch gate moves to a copy of that gate on the new root, with the same
# enable and test enable, so its function does not change.
set total 0
for {set group 0} {$group < $group_count} {incr group} {
    incr total [group_size $group]
}
for {set group 0} {$group < $group_count} {incr group} {
    set target($group) [expr {$total / $group_count + ($group < $total % $group_count ? 1 : 0)}]
    puts "scan_insert: group $group holds [group_size $group] flops, target $target($group)"
}

# Plan the moves so that each root gate enable crosses as little of the die as it can
# The groups lie west to east in index order. The group with the largest surplus gives to the short
# groups, nearest first. Any other group over its target gives its surplus to its neighbour on the
# way to that group, which passes as many of its own flops on, since a copy of a root gate takes
# its enable from the donor's row. Group 0's 13 flops given straight to group 2 put 130 um of wire
# on root enable 0, which then missed by 129.4 ps at placement; group 1 is 60 um away.
set largest 0
for {set group 0} {$group < $group_count} {incr group} {
    set planned_size($group) [group_size $group]
    if {$planned_size($group) - $target($group) > $planned_size($largest) - $target($largest)} {
        set largest $group
    }
}
set by_distance {}
for {set group 0} {$group < $group_count} {incr group} {
    lappend by_distance [list [expr {abs($group - $largest)}] $group]
}
set moves {}
foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $by_distance]] {
    set donor [lindex $entry 1]
    set surplus [expr {$planned_size($donor) - $target($donor)}]
    if {$surplus <= 0} {
        continue
    }
    if {$donor != $largest} {
        set receivers [list [expr {$donor + ($largest > $donor ? 1 : -1)}]]
    } else {
        set receivers [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $by_distance]] {
            expr {[lindex $entry 1] == $largest ? [continue] : [lindex $entry 1]}
        }]
    }
    foreach receiver $receivers {
        set count [expr {$donor == $largest ? min($surplus, $target($receiver) - $planned_size($receiver)) : $surplus}]
        if {$count <= 0} {
            continue
        }
        lappend moves [list $donor $receiver $count]
        incr planned_size($donor) -$count
        incr planned_size($receiver) $count
        incr surplus -$count
    }
}
for {set group 0} {$group < $group_count} {incr group} {
    if {$planned_size($group) != $target($group)} {
        utl::error FLW 65 "scan_insert: the planned moves leave group $group at $planned_size($group) flops, not $target($group)"
    }
}
puts "scan_insert: moves planned as donor, receiver, flops: $moves"

set moved 0
set clone_count 0
set root_copy_count 0
foreach move $moves {
    lassign $move donor receiver count
    lassign [centroid [group_flops $receiver]] to_x to_y
    set candidates {}
    foreach inst [group_flops $donor] {
        set name [clean_name [$inst getName]]
        set shared [expr {![info exists second_stage($inst)] && ![info exists is_second($inst)]}]
        foreach unit $fixed_units {
            if {[string match -nocase *$unit* $name]} {
                set shared 0
            }
        }
        # Only a flop below its group's root gate moves, through at most one branch gate. The
        # always-on registers stay on their own group's tied-high copies.
        set chain [gate_chain $inst]
        if {$shared && [lindex $chain end] eq $root_gate($donor) && [llength $chain] <= 2} {
            lassign [center_of $inst] x y
            lappend candidates [list [expr {hypot($x - $to_x, $y - $to_y)}] $inst]
        }
    }
    if {[llength $candidates] < $count} {
        utl::error FLW 55 "scan_insert: group $donor has [llength $candidates] shared flops, $count must move to group $receiver"
    }
    # One copy of the donor's root gate, with its enable and test enable, on the receiving mux,
    # placed beside the receiving root gate so that both clock at the same point of the trunk
    set root_copy_name "scan_balance_root_gate_${donor}_${receiver}"
    if {[$block findInst $root_copy_name] eq "NULL"} {
        set root_copy [odb::dbInst_create $block [$root_gate($donor) getMaster] $root_copy_name]
        set root_copy_net [odb::dbNet_create $block "scan_balance_root_clock_${donor}_${receiver}"]
        foreach pin {ENA SE} {
            [$root_copy findITerm $pin] connect [[$root_gate($donor) findITerm $pin] getNet]
        }
        [$root_copy findITerm CLK] connect $root_net($receiver)
        [$root_copy findITerm GCLK] connect $root_copy_net
        set beside [$root_gate($receiver) getBBox]
        $root_copy setLocation [$beside xMin] [$beside yMin]
        $root_copy setPlacementStatus PLACED
        incr root_copy_count
        puts "scan_insert: g_root\[$donor\].u_root_gate copied as $root_copy_name on [$root_net($receiver) getName]"
    }
    set receiving_net [[[$block findInst $root_copy_name] findITerm GCLK] getNet]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$count - 1}]] {
        set inst [lindex $candidate 1]
        set enables_before [gate_enables $inst]
        set clock_pin [$inst findITerm CLK]
        set chain [gate_chain $inst]
        if {[llength $chain] == 2} {
            set gate [lindex $chain 0]
            if {![info exists gate_copy($gate,$receiver)]} {
                set copy [odb::dbInst_create $block [$gate getMaster] "scan_balance_gate_$clone_count"]
                set copy_net [odb::dbNet_create $block "scan_balance_clock_$clone_count"]
                incr clone_count
                foreach pin {ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$copy findITerm CLK] connect $receiving_net
                [$copy findITerm GCLK] connect $copy_net

                # Place the copy at its enable's driver. Its clock pin is early on the new
                # root while the enable is launched under the unit's own gate, so the enable
                # wire must stay short. Run G's copy at its first flop was the worst setup
                # endpoint in every ECO round.
                set enable_driver [driver_of [[$gate findITerm ENA] getNet]]
                if {$enable_driver ne ""} {
                    lassign [center_of [$enable_driver getInst]] x y
                } else {
                    lassign [center_of $inst] x y
                }
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                set gate_copy($gate,$receiver) $copy_net
            }
            $clock_pin disconnect
            $clock_pin connect $gate_copy($gate,$receiver)
        } else {
            $clock_pin disconnect
            $clock_pin connect $receiving_net
        }
        if {[gate_enables $inst] ne $enables_before} {
            utl::error FLW 64 "scan_insert: [$inst getName] moved to group $receiver with gate enables [gate_enables $inst], not $enables_before"
        }
        set group_of($inst) $receiver
        incr moved
    }
}
puts "scan_insert: $moved flops moved between groups, $root_copy_count root gates and $clone_count branch gates copied"

# Swap every flop for its scan twin of the same threshold voltage
# SDFHx1 has only QN, like the DFFHQN flops that synthesis leaves, so every function is kept as it
# is. The masters differ in pins, so each flop is rebuilt under its own name.
set scan_enable_net [[$block findBTerm scan_enable] getNet]
foreach inst [array names second_stage] {
    set partner_name([$inst getName]) [$second_stage($inst) getName]
}
set swapped {}
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set scan_master [$db findMaster [regsub {^DFFHQNx\d+} $master_name SDFHx1]]
    if {$scan_master eq "NULL"} {
        utl::error FLW 56 "scan_insert: no SDFHx1 for $master_name"
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    foreach pin {CLK D QN} {
        set pin_net($pin) [[$inst findITerm $pin] getNet]
    }
    set group $group_of($inst)
    set was_second [info exists is_second($inst)]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    $scan_flop setPlacementStatus $status
    foreach pin {CLK D QN} {
        if {$pin_net($pin) ne "NULL"} {
            [$scan_flop findITerm $pin] connect $pin_net($pin)
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    set new_group($scan_flop) $group
    if {$was_second} {
        set new_is_second($scan_flop) 1
    }
    lappend swapped $scan_flop
}
array unset group_of
array set group_of [array get new_group]
set flops $swapped
array unset second_stage
foreach name [array names partner_name] {
    set second_stage([$block findInst $name]) [$block findInst $partner_name($name)]
}
global_connect
puts "scan_insert: [llength $flops] flops swapped for SDFHx1"

# Group the flops into chain items, a synchronizer's two stages in one
proc items_of {insts} {
    global second_stage new_is_second
    set items {}
    foreach inst $insts {
        if {[info exists new_is_second($inst)]} {
            continue
        }
        if {[info exists second_stage($inst)]} {
            lappend items [list $inst $second_stage($inst)]
        } else {
            lappend items [list $inst]
        }
    }
    return $items
}

proc item_size {items} {
    set size 0
    foreach item $items {
        incr size [llength $item]
    }
    return $size
}

# Order items up the west half and back down the east half, so a chain starts and ends low
proc ordered {items} {
    if {[llength $items] == 0} {
        return {}
    }
    set keyed {}
    foreach item $items {
        lappend keyed [list {*}[center_of [lindex $item 0]] $item]
    }
    set xs [lsort -real [lmap entry $keyed {lindex $entry 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach entry $keyed {
        if {[lindex $entry 0] < $middle} {
            lappend west $entry
        } else {
            lappend east $entry
        }
    }
    set path {}
    foreach entry [lsort -real -index 1 $west] {
        lappend path [lindex $entry 2]
    }
    foreach entry [lsort -real -decreasing -index 1 $east] {
        lappend path [lindex $entry 2]
    }
    return $path
}

# Split a group from west to east into chains of equal size
proc split_group {items sizes} {
    set by_x [lsort -real -index 0 [lmap item $items {list [lindex [center_of [lindex $item 0]] 0] $item}]]
    set pieces {}
    set piece {}
    set index 0
    foreach entry $by_x {
        lappend piece [lindex $entry 1]
        if {[item_size $piece] >= [lindex $sizes $index] && $index < [llength $sizes] - 1} {
            lappend pieces $piece
            set piece {}
            incr index
        }
    }
    lappend pieces $piece
    return $pieces
}

# Build the chains of each group
set register_items [items_of [lsort [lmap inst $flops {expr {$group_of($inst) eq "register" ? $inst : [continue]}}]]]
for {set group 0} {$group < $group_count} {incr group} {
    set members [lmap inst $flops {expr {$group_of($inst) eq $group ? $inst : [continue]}}]
    set items [items_of $members]
    set size [item_size $items]
    if {$group == 0} {
        incr size [item_size $register_items]
    }
    set sizes {}
    for {set chain 0} {$chain < $chains_per_group} {incr chain} {
        lappend sizes [expr {$size / $chains_per_group + ($chain < $size % $chains_per_group ? 1 : 0)}]
    }
    if {$group == 0} {
        lset sizes 0 [expr {[lindex $sizes 0] - [item_size $register_items]}]
        if {[lindex $sizes 0] < 2} {
            utl::error FLW 57 "scan_insert: the register front end is too large for one chain segment"
        }
    }
    set pieces [split_group $items $sizes]
    for {set chain 0} {$chain < $chains_per_group} {incr chain} {
        set path [ordered [lindex $pieces $chain]]
        set index [expr {$group * $chains_per_group + $chain}]
        if {$group == 0 && $chain == 0} {
            set half [expr {[llength $path] / 2}]
            set chain_items($index) [concat [lrange $path 0 [expr {$half - 1}]] [list lockup] \
                [ordered $register_items] [list lockup] [lrange $path $half end]]
        } else {
            set chain_items($index) $path
        }
        set chain_group($index) $group
    }
}

# Stitch each chain from its scan_in to its scan_out
# Each SI takes the previous QN, so the shift data inverts at every flop. The hand-off file gives
# the polarity of each position, and no inverter is added.
set dll_master [$db findMaster [regsub {^SDFHx1} [[[lindex $flops 0] getMaster] getName] DLLx1]]
set lockup_count 0
set handoff [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handoff "# chain position instance kind group polarity"
puts $handoff "# polarity 1 marks a QN that holds the inverse of the bit that entered at scan_in"
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 58 "scan_insert: no scan_in or scan_out port for chain $index"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    set previous ""
    set polarity 0
    set position 0
    set elements [concat {*}$chain_items($index)]
    for {set step 0} {$step < [llength $elements]} {incr step} {
        set element [lindex $elements $step]
        if {$element eq "lockup"} {
            set latch [odb::dbInst_create $block $dll_master "scan_lockup_$lockup_count"]
            incr lockup_count
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "[$latch getName]_q"]
            [$latch findITerm Q] connect $net
            lassign [center_of $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $handoff [format "%d %d %s lockup %d %d" $index $position [$latch getName] $chain_group($index) $polarity]
            incr position
            set previous $latch
            continue
        }
        [$element findITerm SI] connect $net
        set net [[$element findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[clean_name [$element getName]]_scan"]
            [$element findITerm QN] connect $net
        }
        set polarity [expr {1 - $polarity}]
        set group [expr {$group_of($element) eq "register" ? "r" : $group_of($element)}]
        puts $handoff [format "%d %d %s flop %s %d" $index $position [clean_name [$element getName]] $group $polarity]
        incr position
        set previous $element
    }

    # Move scan_out from its tie-off to the chain, and drop the tie-off once nothing reads it
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        set driver [driver_of $old_net]
        if {$readers > 0 || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        set old_net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    }
}
close $handoff

# Buffer each scan port
# The flow buffers the ports at the floorplan, before the chains exist, so each scan port gets its
# own buffer at its pin here.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < $chain_count} {incr index} {
    foreach direction {in out} {
        set bterm [$block findBTerm "scan_${direction}\[$index\]"]
        set net [$bterm getNet]
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_${direction}_buffer_$index"]
        set inner [odb::dbNet_create $block "scan_${direction}_${index}_buffered"]
        if {$direction eq "in"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}
global_connect
puts "scan_insert: $lockup_count lockup latches, chain order in $::env(RESULTS_DIR)/scan_chains.txt"

# Check the chains as built
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set flop_count 0
    set last ""
    foreach element [concat {*}$chain_items($index)] {
        if {$element eq "lockup"} {
            continue
        }
        incr flop_count
        set last $element
        set owner $group_of($element)
        if {$owner ne $chain_group($index) && !($owner eq "register" && $chain_group($index) == 0)} {
            utl::error FLW 59 "scan_insert: chain $index of group $chain_group($index) holds [$element getName] of group $owner"
        }
    }
    if {[regexp {stage1(\$[^.]*)?$} [clean_name [$last getName]]]} {
        utl::error FLW 60 "scan_insert: chain $index ends on the first stage [$last getName]"
    }
    lappend lengths $flop_count
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan_insert: chain lengths $lengths"
if {$spread > 4} {
    utl::error FLW 61 "scan_insert: chain lengths differ by $spread flops"
}
