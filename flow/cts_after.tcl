# Timing after the tree

# Read the functional constraints, so the port budgets count from the built tree and the repair
# times what sign-off times in that mode
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Split the leaves whose far sinks see too slow a clock edge
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/clock_slew.tcl
repair_clock_slew $::env(CLOCK_SLEW_LIMIT) BUFx8_ASAP7_75t_L

# Balance the group trees at the port registers
set port_registers [port_register_cells]
puts "cts_after: [dict size $port_registers] cells at the lookup and update ports"
set added [balance_clock_roots {clk_core} BUFx8_ASAP7_75t_L $::env(CLOCK_BALANCE_TOLERANCE) $port_registers]
puts "cts_after: $added buffers at the group roots"

# Delay the early port registers towards their mean
set port_pins [port_register_pins clk_core $port_registers]
set added [balance_port_registers $port_pins BUFx4_ASAP7_75t_L $::env(CLOCK_PORT_TARGET)]
puts "cts_after: $added buffers ahead of early port registers"

# Report each macro's clock arrival
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx4* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        puts "cts_after: $name clocks its macro at [get_property [get_pins $name/GCLK] arrival_max_rise] ps"
    }
}

# Repair timing and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
