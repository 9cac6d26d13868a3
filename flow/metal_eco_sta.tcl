# Timing session on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_ECO_TIMED)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(METAL_ECO_TIMED)].spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(METAL_ECO_MODE).sdc
puts "metal_eco: $::env(METAL_ECO_MODE) timing of [file tail [file dirname $::env(METAL_ECO_TIMED)]]/[file tail $::env(METAL_ECO_TIMED)]"
