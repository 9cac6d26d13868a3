# Register clock latencies of a reference database

source $::env(PROJECT_DIR)/flow/corner_libraries.tcl
set corner $::env(ENABLE_CORNER)
set mode $::env(ENABLE_MODE)
read_corner_libraries $corner
read_db $::env(ENABLE_REFERENCE)
read_spef [file rootname $::env(ENABLE_REFERENCE)].spef
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
puts "clock_latency_table: [file tail $::env(ENABLE_REFERENCE)] at $corner in $mode"

# Write each register clock pin's early and late latency, and each clock's mean, in ps
set table [open $::env(ENABLE_TABLE).tmp w]
puts $table "# clock pin early late (ps), or: mean clock early late"
foreach clock [get_clocks *] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        continue
    }
    set early_total 0.0
    set late_total 0.0
    dict for {pin corners} $pins {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        set early [tcl::mathfunc::min {*}[dict values [dict filter [::clock_arrival::edges $vertex $edge min] key "$name *"]]]
        set late [tcl::mathfunc::max {*}[dict values [dict filter [::clock_arrival::edges $vertex $edge max] key "$name *"]]]
        puts $table [format "%s %s %.3f %.3f" $name [sta::get_full_name $pin] [expr {$early * 1e12}] [expr {$late * 1e12}]]
        set early_total [expr {$early_total + $early}]
        set late_total [expr {$late_total + $late}]
    }
    set count [dict size $pins]
    puts $table [format "mean %s %.3f %.3f" $name [expr {$early_total / $count * 1e12}] [expr {$late_total / $count * 1e12}]]
    puts [format "clock_latency_table: %s, %d registers, mean %.1f ps early and %.1f ps late" $name $count \
        [expr {$early_total / $count * 1e12}] [expr {$late_total / $count * 1e12}]]
}
close $table
file rename -force $::env(ENABLE_TABLE).tmp $::env(ENABLE_TABLE)
