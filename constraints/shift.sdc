# Cunner-ILM shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
foreach group {0 1 2 3} {
    set rise [expr {1250 * $group}]
    create_clock -name shift_clk$group -period 5000 -waveform [list $rise [expr {$rise + 2500}]] \
        [get_ports shift_clk$group]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so they take a wider derate than the cells.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Every root selects its shift clock and the SRAM clocks are held off in shift mode.
set_case_analysis 1 [get_ports scan_mode]
# Every clock gate is held open and every flop takes SI in shift mode.
set_case_analysis 1 [get_ports scan_enable]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# List the bits of a bus by name
proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Scan ports
foreach group {0 1 2 3} {
    set outside [at_mean_arrival shift_clk$group]
    set chain_inputs [get_ports [bus_bits scan_in [expr {4 * $group}] 4]]
    set chain_outputs [get_ports [bus_bits scan_out [expr {4 * $group}] 4]]
    set_input_delay {*}$outside -max 2000 $chain_inputs
    set_input_delay {*}$outside -min 0 $chain_inputs
    set_output_delay {*}$outside -max 2000 $chain_outputs
    set_output_delay {*}$outside -min 0 $chain_outputs
}

# Functional ports
# While the chains shift, every register takes its scan input, so the functional ports are held
# static by the tester and are bounded like asynchronous ports instead of taking a budget.
set functional_inputs [get_ports {lookup_valid* lookup_offset* update_valid update_data* reg_request reg_write reg_address* reg_write_data*}]
set functional_outputs [get_ports {lookup_result_* update_ready update_status* reg_acknowledge reg_read_data*}]
# Their bound counts the port's own path alone (-ignore_clock_latency), so their delays name the
# clock without the reference register: a -reference_pin would add that register's clock latency,
# about 600 ps, to the path from the port.
set_input_delay -clock shift_clk0 0 $functional_inputs
set_output_delay -clock shift_clk0 0 $functional_outputs
set_max_delay 1000 -ignore_clock_latency -from $functional_inputs
set_max_delay 1000 -ignore_clock_latency -to $functional_outputs
# The same static ports have no phase relation to the shift clocks, so they carry no hold check.
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# Resets
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
# Both resets are asynchronous and enter through reset synchronizers, so they are bounded like a
# crossing, from the port alone as the functional ports above.
set_input_delay -clock shift_clk0 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# A reset has no phase relation to the clock, so it carries no hold check.
set_false_path -hold -from $reset_inputs
