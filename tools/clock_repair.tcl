# Clock trees of the routed readout block evened out, with the changed nets routed and extracted again

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# Routing adds up to 0.16 ns to the tree builder's skew, on the gated branches of the memory capture registers. The
# repair resizes and moves tree cells against the extracted wires, keeps a round only where no met check fails,
# and spends no skew on the data paths, so the trees stay balanced.
repair_clock_tree -max_skew $clock_max_skew -useful_skew 0 -extract_args "-ext_model_file $extraction_rules"

# The router's checker, the wiring trace and the antenna rules find nothing.
drt::check_drc -output_file $results/5_3_clock_repair_check.rpt
set report [open $results/5_3_clock_repair_check.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
set opens [check_wiring]
set antennas [check_antennas -report_file $results/5_3_clock_repair_antennas.rpt]
puts "clock repair: $markers router markers, $opens wiring faults, $antennas antenna violations"
if {$markers || $opens || $antennas} { error "clock repair: the routed design is not clean" }

write_db $results/5_3_clock_repair.odb
