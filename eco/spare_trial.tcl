# Spare readiness trial

# A spare flop takes a copy of a register, and the cluster's NOR2, its other input on the tie
# cell, inverts the copy to drive the loads of the register's inverter. The loads see the same
# value a cycle after the same D, so the function is unchanged.
set cluster 83
set register_name {g_port\[2\].u_lookup_port.stage2_syndrome\[5\]$_SDFF_PP0_}
set inverter_name _67529_
foreach {variable name} {cluster SPARE_TRIAL_CLUSTER register_name SPARE_TRIAL_REGISTER inverter_name SPARE_TRIAL_INVERTER} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

set block [ord::get_db_block]
proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 98 "spare_trial: no cell $name"
    }
    return $inst
}
set register [find_cell $register_name]
set inverter [find_cell $inverter_name]
set flop [find_cell spare_${cluster}_flop0]
set gate [find_cell spare_${cluster}_nor]
foreach iterm [[find_cell spare_${cluster}_tie] getITerms] {
    if {[$iterm isOutputSignal]} {
        set tie [$iterm getNet]
    }
}

# Check that the copy is clocked by the register's gate and that the spares are still free
source [file join [file dirname [info script]] spare_clock_source.tcl]
set source [clock_source [[$register findITerm CLK] getNet]]
if {$source eq "NULL" || $source ne [clock_source [[$flop findITerm CLK] getNet]]} {
    utl::error FLW 99 "spare_trial: spare_${cluster}_flop0 and $register_name are not clocked from one gate"
}
foreach iterm [list [$flop findITerm D] [$gate findITerm A] [$gate findITerm B]] {
    if {[$iterm getNet] ne $tie} {
        utl::error FLW 100 "spare_trial: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the tie net"
    }
}
puts "spare_trial: $register_name copied into spare_${cluster}_flop0, clocked from [$source getName]"

# Lift dont_touch from the tie net and the gate while they are rewired, and set it again after
$tie setDoNotTouch 0
$gate setDoNotTouch 0

# Take D from the register
set data [[$register findITerm D] getNet]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $data

# Invert the copy in the NOR2
set copy [odb::dbNet_create $block spare_trial_copy]
[$flop findITerm QN] connect $copy
[$gate findITerm A] disconnect
[$gate findITerm A] connect $copy

# Move the inverter's loads to the NOR2
set loads [[$inverter findITerm Y] getNet]
[$inverter findITerm Y] disconnect
[$gate findITerm Y] connect $loads
$tie setDoNotTouch 1
$gate setDoNotTouch 1
puts "spare_trial: [$loads getName] now driven by spare_${cluster}_nor, $inverter_name left without a load"
