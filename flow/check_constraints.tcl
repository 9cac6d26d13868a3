# Constraint checks

set mode $::env(CHECK_MODE)
set sdc_file $::env([string toupper $mode]_SDC)
puts "check_constraints: $mode mode, $sdc_file on $::env(CHECK_DATABASE)"

# Load the slow corner and the database
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)

# Refuse any object query that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    foreach space {:: ::sta::} {
        if {[info commands $space$command] eq ""} {
            continue
        }
        rename $space$command ${space}unchecked_$command
        proc $space$command {args} [string map [list COMMAND $command SPACE $space] {
            set found [SPACEunchecked_COMMAND {*}$args]
            if {[llength $found] == 0} {
                error "check_constraints: COMMAND $args matches nothing"
            }
            return $found
        }]
    }
}

read_sdc $sdc_file

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so scan_enable is held at 0
# while shift mode is checked and the gates follow their enables.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_ports scan_enable]
}

# List the endpoints that no clock or delay constrains
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]

# Accept SRAM pins in shift mode, where scan_mode holds their clocks off
set missing {}
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} {
        continue
    }
    set instance [file dirname $line]
    if {$mode eq "shift" && $instance ne "."} {
        set inst [[ord::get_db_block] findInst $instance]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            continue
        }
    }
    lappend missing $line
}
puts $report

if {[llength $missing] > 0} {
    puts "check_constraints: $mode FAIL, [llength $missing] unconstrained or unclocked items"
    foreach item [lrange $missing 0 19] {
        puts "  $item"
    }
    exit 1
}
puts "check_constraints: $mode PASS"
