# Static IR drop

source [file dirname [info script]]/design.tcl

# Charge every macro its required figure or its Liberty power
# POWER_MACRO_MW is one figure for every macro or a list of master and figure pairs. With the
# macro Liberty loaded the grid analysis draws the Liberty power at the macro on top of any
# figure set here, while its printed total shows the figure only. A run that charges figures
# must therefore leave the macro Liberty unread, and a Liberty run sets no figure.
set mode [expr {[info exists ::env(POWER_MODE)] ? $::env(POWER_MODE) : "shift"}]
set from_liberty $::env(POWER_MACRO_LIBERTY)
set table $::env(POWER_MACRO_MW)
set charged [dict create]
set macros 0
set macro_total 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set cell [get_cells -quiet [$inst getName]]
    if {$from_liberty} {
        if {[llength $cell] != 1 || [llength [get_lib_cells -quiet */$master]] == 0} {
            puts "$check: FAIL no Liberty power for macro [$inst getName]"
            exit 2
        }
        set figure [expr {1e3 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
        set enables [get_pins -quiet -of_objects $cell -filter "name == ce_in || name == ren_in || name == wen_in"]
        if {[llength $enables] == 0} {
            puts "$check: FAIL macro $master has no chip enable pin"
            exit 2
        }
        set duties {}
        foreach pin $enables {
            lappend duties "[get_property $pin name] [format %.3f [lindex [get_property $pin activity] 1]]"
        }
        puts [format "%s: %s %s %.3f mW, enable duty %s" $check [get_full_name $cell] $master $figure [join $duties {, }]]
    } else {
        if {[llength [get_lib_cells -quiet */$master]] > 0} {
            puts "$check: FAIL Liberty power of macro $master would be added to its required figure"
            exit 2
        }
        if {[llength $table] == 1} {
            set figure $table
        } elseif {[dict exists $table $master]} {
            set figure [dict get $table $master]
        } else {
            puts "$check: FAIL no required power for macro $master"
            exit 2
        }
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$figure * 1e-3}]
    }
    set macro_total [expr {$macro_total + $figure * 1e-3}]
    dict lappend charged $master $figure
    incr macros
}
if {$from_liberty || [llength $table] > 1} {
    dict for {master figures_mw} $charged {
        set each [lindex $figures_mw 0]
        if {$from_liberty} {
            set each [format %.3f [expr {[tcl::mathop::+ {*}$figures_mw] / [llength $figures_mw]}]]
        }
        puts "$check: [llength $figures_mw] x $master charged $each mW each"
    }
}

# Take the cell power
# Liberty macro power counts in the macro group only when its Liberty names the cell a macro,
# so it is taken off the total instance by instance.
if {$from_liberty} {
    set cell_power [expr {[lindex $figures 3] - [lindex $figures 23] - $macro_total}]
} else {
    set cell_power [expr {[lindex $figures 3] - [lindex $figures 19] - [lindex $figures 23]}]
}
set macro_power [expr {$macros > 0 ? $macro_total / $macros : 0}]
puts [format "POWER %s cells %.6e macros %d each %.6e parasitics %s" $mode $cell_power $macros $macro_power \
    [string map {" " _} $parasitics]]

# Read the bump feed points
set sources_file $::env(POWER_SOURCES)
if {![file readable $sources_file]} {
    puts "$check: FAIL $sources_file is missing"
    exit 2
}
set points [dict create]
set channel [open $sources_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
        continue
    }
    if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> net body]} {
        puts "$check: FAIL unparsed line $number of $sources_file: $line"
        exit 2
    }
    set found [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body]
    if {[llength $found] == 0} {
        puts "$check: FAIL line $number of $sources_file holds no point"
        exit 2
    }
    foreach {match layer x y} $found {
        dict lappend points $net [list $layer $x $y]
    }
}
close $channel

# Spoil the copy in memory for a case
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
    puts "$check: case [file tail $::env(POWER_CASE)]"
    source $::env(POWER_CASE)
}

# Analyze each rail from its own bumps
# Each point feeds the rail's top straps under a square pad centred on it, as the bumps do.
set supply $::env(POWER_SUPPLY)
set pad $::env(POWER_PAD_UM)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    if {![dict exists $points $net]} {
        puts "$check: FAIL $sources_file gives no point for $net"
        exit 2
    }
    set voltage [expr {$net eq "VDD" ? $supply : 0}]
    set vsrc [open $::env(POWER_OUT)/$net.vsrc w]
    foreach point [dict get $points $net] {
        lassign $point layer x y
        if {$layer ne "M9"} {
            puts "$check: FAIL a $net point lies on $layer, and the bumps feed M9"
            exit 2
        }
        puts $vsrc "$x, $y, $pad, $voltage"
    }
    close $vsrc
    puts "$check: $net fed at [llength [dict get $points $net]] bumps with pads of $pad um"
    puts "IR_NET $net"
    analyze_power_grid -net $net -vsrc $::env(POWER_OUT)/$net.vsrc \
        -voltage_file $::env(POWER_OUT)/$net.voltage.csv -error_file $::env(POWER_OUT)/$net.error.rpt
    puts "IR_END $net"
}
