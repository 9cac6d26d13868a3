# After global placement

source $::env(PROJECT_DIR)/flow/scan_insert.tcl
source $::env(PROJECT_DIR)/flow/root_place.tcl
