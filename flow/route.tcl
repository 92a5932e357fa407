# Detailed routing of the readout block

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/port_frame.tcl
read_db $results/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# The port nets take the frame's wires, held as special wiring while the router runs, which it neither routes
# nor moves, and given back to their nets after it.
set block [ord::get_db_block]
set held {}
set shape [odb::dbShape]
foreach entry [read_port_frame] {
    set net [[$block findBTerm [lindex $entry 0]] getNet]
    encode_frame_route $net [lindex $entry 7]
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "route: [expr {[llength $held] / 2}] port nets with the frame's wires"

detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# The frame's placement blockages have done their work, and the fill must close the gaps under them, which
# otherwise break the NWell and pSD spacing rules.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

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
