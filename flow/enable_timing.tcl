# Root gate enable timing

source $::env(PROJECT_DIR)/flow/corner_libraries.tcl
set corner $::env(ENABLE_CORNER)
set mode $::env(ENABLE_MODE)
set planned [expr {$::env(ENABLE_PLANNED) ? 1 : 0}]
read_corner_libraries $corner
read_db $::env(ENABLE_DATABASE)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built [expr {!$planned}]
read_sdc $::env([string toupper $mode]_SDC)
set source [expr {$planned ? "release 1.2's latencies and the planned trunk" : "the built trees"}]
puts "enable_timing: [file tail $::env(ENABLE_DATABASE)] at $corner in $mode, clocks from $source"

# Find the root gates and their copies
set gates {}
for {set group 0} {$group < $::env(SCAN_GROUPS)} {incr group} {
    set gate [$block findInst "g_root\\\[$group\\\].u_root_gate.u_icg"]
    if {$gate eq "NULL"} {
        puts "enable_timing: could not run, no root gate g_root\[$group\].u_root_gate"
        exit 2
    }
    lappend gates $gate
}

# Scan insertion's copies of a root gate on another group's mux take the same enable from further away
foreach inst [$block getInsts] {
    if {[string match scan_balance_root_gate_* [$inst getName]]} {
        lappend gates $inst
    }
}

# Clock the registers as release 1.2 clocked them, and each root gate ahead of its registers'
# mean by what the planned trunk leaves the trees below it
# Ideal clocks take a latency on each clock pin. A register that release 1.2 does not have takes
# its clock's mean, and a gate takes the mean less the planned gap, so that in shift mode, where no
# trunk is built, the gates keep the same place in the trees.
if {$planned} {
    foreach file [list $::env(ENABLE_FUNC_TABLE) $::env(ENABLE_TABLE)] {
        set table [open $file]
        while {[gets $table line] >= 0} {
            if {[string match #* $line]} {
                continue
            }
            lassign $line first second early late
            if {$first eq "mean"} {
                set mean($second) [list $early $late]
            } elseif {$file eq $::env(ENABLE_TABLE)} {
                set reference($second) [list $first $early $late]
            }
        }
        close $table
    }
    if {![info exists mean(clk_core)]} {
        puts "enable_timing: could not run, $::env(ENABLE_FUNC_TABLE) has no clk_core mean"
        exit 2
    }
    set core_mean [expr {([lindex $mean(clk_core) 0] + [lindex $mean(clk_core) 1]) / 2.0}]
    set gap [expr {$core_mean * (1.0 - $::env(ENABLE_GATE_LATENCY) / $::env(CLOCK_MEAN_TARGET))}]
    proc pin_clocks {pin} {
        return [lmap clock [get_property $pin clocks] { get_name $clock }]
    }
    # Take every pin's clocks before any latency is set, since each setting makes the timer
    # propagate the clocks again
    set register_pins [all_registers -clock_pins]
    set pin_clock_names [lmap pin $register_pins { pin_clocks $pin }]
    set gate_clock_names [lmap gate $gates { pin_clocks [get_pins [$gate getName]/CLK] }]
    set matched 0
    set defaulted 0
    foreach pin $register_pins clocks $pin_clock_names {
        set name [get_full_name $pin]
        if {[info exists reference($name)]} {
            lassign $reference($name) clock early late
            incr matched
        } elseif {[llength $clocks] == 1 && [info exists mean([lindex $clocks 0])]} {
            set clock [lindex $clocks 0]
            lassign $mean($clock) early late
            incr defaulted
        } else {
            continue
        }
        set_clock_latency -clock [get_clocks $clock] -min $early $pin
        set_clock_latency -clock [get_clocks $clock] -max $late $pin
    }
    puts [format "enable_timing: %d register clock pins take release 1.2's latency, %d their clock's mean; gates %.1f ps ahead of the mean" \
        $matched $defaulted $gap]
    foreach gate $gates clocks $gate_clock_names {
        set pin [get_pins [$gate getName]/CLK]
        if {![llength $clocks]} {
            puts "enable_timing: could not run, no clock reaches [$gate getName]/CLK"
            exit 2
        }
        foreach clock $clocks {
            lassign $mean($clock) early late
            set middle [expr {($early + $late) / 2.0 - $gap}]
            set_clock_latency -clock [get_clocks $clock] -min [expr {$middle * 0.95}] $pin
            set_clock_latency -clock [get_clocks $clock] -max [expr {$middle * 1.05}] $pin
            puts [format "enable_timing: %s clocked at %.1f ps by %s" [$gate getName] $middle $clock]
        }
    }
}

# Report the worst setup and hold path into each gate's enable
set failed 0
foreach gate $gates {
    set pin [get_pins [$gate getName]/ENA]
    set figures {}
    foreach side {max min} {
        set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            puts "enable_timing: could not run, no [expr {$side eq "max" ? "setup" : "hold"}] path ends at [$gate getName]/ENA"
            exit 2
        }
        set end [lindex $ends 0]
        set slack [sta::time_sta_ui [$end slack]]
        set start [get_full_name [[[$end path] start_path] pin]]
        lappend figures [format "%s %+.1f ps from %s" [expr {$side eq "max" ? "setup" : "hold"}] $slack $start]
        if {$slack < 0} {
            incr failed
        }
    }
    puts "enable_timing: [$gate getName]/ENA [join $figures {, }]"
    report_checks -to $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew}
}
if {$failed} {
    puts "enable_timing: FAIL, $failed negative enable slacks at $corner in $mode"
    exit 1
}
puts "enable_timing: PASS at $corner in $mode"
