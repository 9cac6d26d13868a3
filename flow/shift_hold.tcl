# Shift-mode hold repair

# The shift constraints are read in a session of their own, because the port delays of one mode
# cannot be replaced by those of the other once they are set against a reference pin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Balance the register tree against group 0, which share shift_clk0 in shift mode
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
set added [balance_clock_roots {shift_clk0} BUFx8_ASAP7_75t_L $::env(CLOCK_BALANCE_TOLERANCE)]
puts "shift_hold: $added buffers at the shift_clk0 roots"

# Repair the stitch paths against the staggered shift clocks
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min

# Legalize and save in place
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
