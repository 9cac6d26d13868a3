# Clock figures on global route wires

# Measure the clock as the port budgets do, on the wires of the global route, at the slow corner
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/clock_trunk.tcl
lassign [clock_latencies clk_core slow] latency mean
puts [format "grt_after: clk_core mean arrival %.1f ps at SS over %d registers" $mean [dict size $latency]]
set port_pins [lmap pin [port_register_pins clk_core [port_register_cells]] { string map {\\ {}} $pin }]
lassign [port_register_spread $latency $mean $port_pins] below above count
puts [format "grt_after: %d port registers from %+.1f to %+.1f ps about the mean" $count $below $above]
puts "grt_after: clk_core reaches the root muxes at [lmap time [trunk_arrivals] { format %.1f $time }] ps"
foreach mux [trunk_muxes] {
    set gate [string map {u_root_mux u_root_gate.u_icg} [$mux getName]]
    puts [format "grt_after: %s is clocked at %.1f ps" $gate [get_property [get_pins $gate/CLK] arrival_max_rise]]
}
