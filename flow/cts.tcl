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

# Each clock port gets its root buffer before the tree is built, where the frame has it or, without a frame, beside
# its pin, so that the tree is balanced from there. Until release 1.6 the builder's own root was moved to the pin
# afterwards, and in run CT3 the frame's buf_4 then drove 0.40 pF of trunk at a 0.62 ns slew, which spread the
# first level's arrivals by 0.22 ns. Without a frame the builder's root had sat in the middle of the die, and the
# 930 um port net from clk's pin needed an antenna diode, which a frame cannot keep.
set block [ord::get_db_block]
set core [$block getCoreArea]
set roots {}
foreach entry [read_port_frame] {
    lassign $entry port_name cell master x y orientation
    if {$port_name in $frame_clock_ports} { dict set roots $port_name [list $cell $master $x $y [frame_orientation $orientation]] }
}
foreach port_name $frame_clock_ports {
    if {![dict exists $roots $port_name]} {
        set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
        set master [[ord::get_db] findMaster $clock_root_cell]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin] + [$master getHeight]), [$core yMax] - 2 * [$master getHeight])}]
        dict set roots $port_name [list clkbuf_0_$port_name $clock_root_cell $x $y R0]
    }
    lassign [dict get $roots $port_name] cell master x y orientation
    set net [[$block findBTerm $port_name] getNet]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell]
    set trunk [odb::dbNet_create $block ${port_name}_trunk]
    $trunk setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $trunk
    }
    [$root findITerm A] connect $net
    [$root findITerm X] connect $trunk
    $root setOrient $orientation
    $root setLocation [expr {round($x)}] [expr {round($y)}]
    $root setPlacementStatus [expr {$port_frame_file eq "" ? "PLACED" : "FIRM"}]
    $root setDoNotTouch 1
    $net setDoNotTouch 1
}
detailed_placement
global_connect

# The kit's fanout limit of 8 binds the clock nets too, so a leaf cluster holds 8 sinks at most. The skew bound keeps the registers on port paths near the mean arrival that the port budgets count from.
# At 7.69 ns a tree that spends skew on the data paths took 1,078 buffers in place of 849 and pushed the routed
# block past its utilization band, so the tree is balanced without looking at the data paths. The leaves aim at
# a slew of 0.12 ns at the registers, which takes smaller leaf buffers than the libraries' 0.084 ns; at 0.15 ns
# setup missed by 0.23 ns.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew -no_timing \
    {*}[expr {$clock_tree_buffers_only ? "-no_inverters" : ""}]
apply_port_frame $frame_clock_ports

# spare flops held from here on
hold_spare_flops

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
