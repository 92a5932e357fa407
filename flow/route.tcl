# Detailed routing of the readout block

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
read_db $results/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# Fill cells only. The kit's decap cells break the Metal1 spacing rule beside some cells.
filler_placement $fill_cells
global_connect
check_supplies route

# The router's checker, the wiring trace and the antenna rules find nothing.
drt::check_drc -output_file $results/5_2_route_check.rpt
set report [open $results/5_2_route_check.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
set opens [check_wiring]
set antennas [check_antennas -report_file $results/5_2_route_antennas.rpt]
puts "route: $markers router markers, $opens wiring faults, $antennas antenna violations"
if {$markers || $opens || $antennas} { error "route: the routed design is not clean" }

write_db $results/5_2_route.odb
