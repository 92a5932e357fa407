# Global routing of the readout block

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose -congestion_report_file $results/5_1_congestion.rpt

# repairs on the global routes, then the routes again
# The tree builder moves each clock gate to its registers, often a few hundred microns from its enable logic.
# The global routes read such long nets short, so the setup repair took out the buffers that the tree stage had
# put on them, and drain_ready's paths into the drain's gates then missed by up to 0.13 ns after detailed
# routing. Buffers stay, and every repair keeps a margin of 0.05 ns. The power recovery gives back the area
# that the clock gates' subtrees took, so that the routed block stays in its band.
estimate_parasitics -global_routing
report_summary global_route
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -recover_power 100 -skip_buffer_removal -setup_margin $route_setup_margin
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin
detailed_placement
check_placement
global_connect
check_supplies global_route

# Antenna repair on the global routes. Its diodes need places and routes of their own.
repair_antennas $antenna_cell
detailed_placement
check_placement
global_connect
global_route -verbose

# reports
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/5_1_global_route_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {fanout cap slew} > $results/5_1_global_route_hold.rpt
report_summary global_route

# Detailed routing starts only where global routing leaves setup within 2% of the clock period. Repairs on extracted
# wires are slow, and a worse miss needs a new placement or tree.
set period [get_property [get_clocks clk] period]
if {[worst_slack -max -corner slow] < -0.02 * $period} { error "global_route: setup misses by more than 2% of the period" }

write_db $results/5_1_global_route.odb
