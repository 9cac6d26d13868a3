# Spare flop in a chain
# expect: chains

# Stitch the spare in with the floorplan check's own case, on the final database
set ::env(RESULTS_DIR) [file dirname $::env(CASE_SOURCE)]
set ::env(CHECK_DATABASE) [file tail $::env(CASE_SOURCE)]
source [file join [file dirname [info script]] .. chained_spare.tcl]
