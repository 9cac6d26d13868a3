# Timing after the tree

# Read the functional constraints, so the port budgets count from the built tree and the repair
# times what sign-off times in that mode
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Lay the clk_core trunk from the pin to the root muxes
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/clock_trunk.tcl
set trunk_head [build_trunk BUFx12_ASAP7_75t_L $::env(CLOCK_TRUNK_FEED)]

# Split the leaves whose far sinks see too slow a clock edge
source $::env(PROJECT_DIR)/flow/clock_slew.tcl
repair_clock_slew $::env(CLOCK_SLEW_LIMIT) BUFx8_ASAP7_75t_L
size_always_on $::env(CLOCK_SLEW_LIMIT) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    BUFx2_ASAP7_75t_L

# Balance the group trees at the port registers
set port_registers [port_register_cells]
puts "cts_after: [dict size $port_registers] cells at the lookup and update ports"
set added [balance_clock_roots {clk_core} BUFx8_ASAP7_75t_L $::env(CLOCK_BALANCE_TOLERANCE) $port_registers]
puts "cts_after: $added buffers at the group roots"

# Bring the port registers to the mean arrival of every register
# The port budgets count from that mean. The tree builder leaves some port registers, such as the
# front end's skid register and the CAM keys on the root gates, up to 60 ps after it, so its delay
# buffers above late port registers are taken out and early port registers delayed at their leaves.
set port_pins [port_register_pins clk_core $port_registers]
lassign [centre_port_registers clk_core slow $port_pins $::env(CLOCK_CENTRE_BUFFER) $::env(CLOCK_PORT_TARGET)] removed added
puts "cts_after: $removed delay buffers above late port registers removed, $added buffers ahead of early ones"

# Delay the trunk ahead of its split until the mean arrival is release 1.2's on extracted wires
set target [expr {$::env(CLOCK_MEAN_TARGET) * $::env(CLOCK_ESTIMATE_RATIO)}]
trunk_delay $trunk_head BUFx4_ASAP7_75t_L {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $target
puts "cts_after: clk_core reaches the root muxes at [lmap time [trunk_arrivals] { format %.1f $time }] ps"

# Report each root gate's and macro's clock arrival
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx4* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        if {[string match g_root* $name]} {
            puts "cts_after: $name is clocked at [get_property [get_pins $name/CLK] arrival_max_rise] ps"
        } else {
            puts "cts_after: $name clocks its macro at [get_property [get_pins $name/GCLK] arrival_max_rise] ps"
        }
    }
}

# Repair timing and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
