# Timing and image after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DATABASE) 2_floorplan.sdc
estimate_parasitics -placement

# Report the slow corner
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_worst_slack -max
report_tns
report_design_area

# Save the placed layout
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(RESULTS_DIR)/placed.png
