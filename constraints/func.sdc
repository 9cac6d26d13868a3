# Cunner-ILM functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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

# Every root selects clk_core or clk_reg in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# Every clock gate follows its enable and every flop takes D in functional mode.
set_case_analysis 0 [get_ports scan_enable]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Lookup ports
set core_outside [at_mean_arrival clk_core]
set lookup_inputs [get_ports {lookup_valid* lookup_offset*}]
set lookup_outputs [get_ports lookup_result_*]
set_input_delay {*}$core_outside -max 450 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 400 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# Update stream
set update_inputs [get_ports {update_valid update_data*}]
set update_outputs [get_ports {update_ready update_status*}]
set_input_delay {*}$core_outside -max 550 $update_inputs
set_input_delay {*}$core_outside -min 0 $update_inputs
set_output_delay {*}$core_outside -max 500 $update_outputs
set_output_delay {*}$core_outside -min 0 $update_outputs

# Register port
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_request reg_write reg_address* reg_write_data*}]
set reg_outputs [get_ports {reg_acknowledge reg_read_data*}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Register crossing
# clk_reg to clk_core is asynchronous. The request passes a synchronizer and the address and data
# are held until the acknowledge, so the crossing is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The same crossing has no hold check, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# clk_core to clk_reg is asynchronous. The acknowledge passes a synchronizer and the read data are
# held until the request falls, so the crossing is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same crossing has no hold check, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Resets
# Both resets are asynchronous and enter through reset synchronizers, so they are bounded like a
# crossing. The bound counts the port's own path alone (-ignore_clock_latency), so the delays name
# each clock without a reference register, whose clock latency would be added to the path.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# A reset has no phase relation to the clock, so it carries no hold check.
set_false_path -hold -from $reset_inputs

# Scan ports
# The chains carry data only in shift mode. In functional mode scan_enable is 0, so scan_in reaches
# no register through a sensitized pin and scan_out is static, and both are bounded like an
# asynchronous port instead of taking a functional budget, counted from the port alone as the
# resets are.
set_input_delay -clock clk_core 0 [get_ports scan_in*]
set_output_delay -clock clk_core 0 [get_ports scan_out*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# The same static scan ports have no phase relation to clk_core, so they carry no hold check.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
