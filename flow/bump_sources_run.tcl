# Bump feed points of a built grid

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(PROJECT_DIR)/flow/bump_sources.tcl
