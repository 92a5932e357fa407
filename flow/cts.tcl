# Clock trees of the readout block

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/port_frame.tcl
source flow/spares.tcl
read_db $results/3_place.odb
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# The kit's fanout limit of 8 binds the clock nets too, so a leaf cluster holds 8 sinks at most. The skew bound keeps the registers on port paths near the mean arrival that the port budgets count from.
# At 7.69 ns a tree that spends skew on the data paths took 1,078 buffers in place of 849 and pushed the routed
# block past its utilization band, so the tree is balanced without looking at the data paths. The leaves aim at
# a slew of 0.12 ns at the registers, which takes smaller leaf buffers than the libraries' 0.084 ns; at 0.15 ns
# setup missed by 0.23 ns.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew -no_timing
apply_port_frame $frame_clock_ports

# Without a frame, the tree's root buffer on each clock port goes beside its pin and is held there, as a frame
# holds it. The tree builder puts it at the root of the tree, and the 930 um port net from clk's pin to the middle
# of the die needed an antenna diode, which a frame cannot keep.
if {$port_frame_file eq ""} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach name $frame_clock_ports {
        set net [[$block findBTerm $name] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { error "cts: the net of $name reaches [llength $loads] cells" }
        set root [[lindex $loads 0] getInst]
        set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set width [[$root getMaster] getWidth]
        set height [[$root getMaster] getHeight]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin] + $height), [$core yMax] - 2 * $height)}]
        $root setLocation $x $y
        $root setPlacementStatus PLACED
    }
    detailed_placement
    foreach name $frame_clock_ports {
        set net [[$block findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { [$iterm getInst] setDoNotTouch 1 }
        }
        $net setDoNotTouch 1
    }
}

# Each spare flop takes a clock leaf near its cluster, and then stays out of the repairs like the rest of it.
clock_spares_near

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The logic stays as placed from here on, with its inverters. Cones rebuilt after the tree had taken the inverters off
# a strobe copy's loads, so that it drove 25 of them through the new tree, over the limit of 24.
set_opt_config -keep_logic 1

# repairs at the slow and fast corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Cells that the repairs sized beyond their paths' needs are taken down again, which keeps the block in its band.
repair_timing -recover_power 100
detailed_placement
check_placement

# every cell on the supplies, the tree and hold buffers too
global_connect
check_supplies cts

# reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/4_cts_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {fanout cap slew} > $results/4_cts_hold.rpt
report_summary cts

write_db $results/4_cts.odb
