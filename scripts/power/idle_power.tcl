# Idle and full-load power

source [file dirname [info script]]/design.tcl

# Print the cell and macro power
set total [lindex $figures 3]
set macro [lindex $figures 19]
set pad [lindex $figures 23]
set cells [expr {$total - $macro - $pad}]
puts [format "POWER %s total %.6e macro %.6e cells %.6e parasitics %s" $::env(POWER_RUN) $total $macro $cells \
    [string map {" " _} $parasitics]]

# Break the cell power down by unit and class
source [file dirname [info script]]/breakdown.tcl
