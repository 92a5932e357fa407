# Layout settings of the readout block, by stage

# Level: readout, readout8 with eight tone lanes, readout8_130 with eight tone lanes at 130 MHz in readout8's outline
# and pins, or readout_short with 32-point windows on 256-word memories. All come from the same netlist rules and
# scripts, and differ in the outline, the memories, the pins, the layout constraints and the spare count.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "readout"}]
if {$level ni {readout readout8 readout8_130 readout_short}} { error "settings: no level $level" }
# The design's module. readout8_130 is the RTL of readout8, which the testbench takes as its dut, so its netlist and
# layout hold the module readout8; its hand-off views take the level's name (flow/views.tcl).
set design [dict get {readout readout readout8 readout8 readout8_130 readout8 readout_short readout_short} $level]

# The standard cells come as the flow platform ships them, which are the views that sign-off reads. The memories come from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory_words [dict get {readout 512 readout8 512 readout8_130 512 readout_short 256} $level]
set macros [list RM_IHPSG13_1P_${memory_words}x32_c2_bm_bist RM_IHPSG13_2P_${memory_words}x32_c2_bm_bist]
set constraints constraints/${level}_layout.sdc

# timing corners
set corners {slow fast}
set liberty_files [dict create \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    dict lappend liberty_files slow $memory_views/lib/${macro}_slow_1p08V_125C.lib
    dict lappend liberty_files fast $memory_views/lib/${macro}_fast_1p32V_m55C.lib
}

# results
set results [dict get {readout build/flow readout8 build/readout8/flow readout8_130 build/readout8_130/flow readout_short build/readout_short/flow} $level]
set netlist $results/synth/$level.v

# floorplan
# The outlines frozen with each level's netlist, of release 1.6 for readout and readout8 and of release 1.8 for
# readout_short, sized by make outline so that the routed cells take 56% of the area left by the memories and
# halos, in a 1.5:1 rectangle of whole rows and sites. readout8_130 takes readout8's outline, so that either part
# fits the same place on the chip.
lassign [dict get {readout {1610.88 1073.52} readout8 {1700.64 1134.00} readout8_130 {1700.64 1134.00} readout_short {1477.44 990.36}} $level] die_width die_height
set utilization 0.56
set aspect_ratio 1.5
# Growth of the standard cell area from the scan netlist to the routed block, without fill, in the routed
# calibration trial of each level's final netlist and settings: 519,537 to 575,751 um2 for readout at 7.69 ns
# (Y19) and 627,548 to 687,384 um2 for readout8 (Y22). readout_short, built at 8.70 ns as readout8 is, was sized
# with readout8's growth before its first layout, and readout8_130 with readout's growth at 7.69 ns. The placed
# design is checked against the target less this growth.
set cell_growth [dict get {readout 1.108 readout8 1.095 readout8_130 1.108 readout_short 1.095} $level]

# Halos of the memories. Their signal pins are Metal2 stubs on one long edge, and a row's height there (4 um)
# keeps the cells off the pins and leaves Metal3 tracks for the escape and the tie wires that run along the edge.
# The other edges carry no pins, and 3 um keeps the cells' rails and wells clear of the memory's edge shapes.
# The two memories of a row stand one such halo apart. The weight memory's west edge takes 12 um: it is the way
# between the kernel, south of that memory, and the drain, north of it, and with 3 or 4 um the global routes
# overflowed at its corners.
set halo_pin_edge 4.0
set halo_edge 3.0
set halo_wide_edges {u_weights* west 12.0}
# The memory rows leave a strip on the west edge for the pins of the ring and scan. readout and readout8 keep at
# least 100 um. The 256-word memories are wider, and readout_short's outline leaves about 70 um (physical notes,
# readout_short).
set west_strip_min [dict get {readout 100.0 readout8 100.0 readout8_130 100.0 readout_short 40.0} $level]

# tracks on the cells' grid, 0.48 um across and 0.42 um up, Metal1 to Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins and port cells. The pins of each level are those of its committed abstract, and every port's net keeps the
# cell and wires that the level's first layout in its present outline gave it (release 1.6), so that the
# abstract's antenna figures stay too. Clock ports get theirs after the tree. A level without a frame places its
# pins by side and sizes its output buffers for the chip's loads. readout8_130 keeps readout8's frame, so that every
# pin stands where readout8 has it.
set abstract [dict get {readout views/readout.lef readout8 views/readout8.lef readout8_130 views/readout8.lef readout_short {}} $level]
set port_frame_file [dict get {readout flow/port_frame.txt readout8 flow/port_frame8.txt readout8_130 flow/port_frame8.txt readout_short {}} $level]
set frame_clock_ports {clk ring_clk}
set output_drive {res_* 4 drain_* 8 ring_out_* 8 scan_out* 8}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.2
set strap_pitch 75.6
set top_strap_layer TopMetal1
set top_strap_width 2.2
set top_strap_pitch 75.6
set macro_strap_offset 12.0
set macro_strap_spacing 6.0

# scan
set port_buffer sg13g2_buf_1
set scan_chains_core 7
set scan_chains_ring 1
set scan_band_height 40.0

# placement
set placement_density 0.62
# The placement of readout8 and its repairs keep the synthesized logic with its inverters. In run A2 the
# timing-driven placement's repairs moved the inverter of a lane's strobe copy into its buffer tree, so that the
# copy drove 25 loads, over the limit of 24. readout_short met the same in run K2, where the second-sample flag of
# lane 0 drove 25 loads.
set placement_keep_logic [dict get {readout 0 readout8 1 readout8_130 1 readout_short 1} $level]

# Spare clusters, whose count and size the physical design notes derive. Each cluster is placed as two halves with
# a flop each, so 21 clusters give readout 42 sites, which left every register within 135.7 um of a site when
# placed on release 1.6's registers.
set spare_clusters [dict get {readout 21 readout8 25 readout8_130 25 readout_short 20} $level]
set spare_distance_max 150.0

# Reset trees. A leaf keeps one of its 8 loads free for a spare flop, and spans at most 150 um. Buffers grow
# from buf_2 until the transition at their loads is under 0.22 ns at the slow corner on estimated wires.
set reset_leaf_size 7
set reset_branch_size 8
set reset_leaf_span 150.0
set reset_leaf_buffer sg13g2_buf_2
set reset_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_slew_target 0.22
set reset_trees {core u_core_reset {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8} ring u_ring_reset {sg13g2_buf_8 sg13g2_buf_8}}

# clock tree
set clock_cluster_size 8
# Routing adds about 0.1 ns to the tree builder's own skew, mostly on the gated branches of the memories' capture
# and write registers along the pin edges. Bound at 0.20 ns the builder left 0.135 ns and readout routed at
# 0.225 ns (run CT5); bound at 0.10 ns it left 0.064 ns and routed at 0.171 ns (CT6).
set clock_max_skew 0.10
# readout_short's tree is built from buffers alone. On the placement of run H3 the tree builder chose an inverter
# tree of 996 cells in 11 levels, whose gated branches of the drain routed 0.14 ns late and the skew to 0.229 ns,
# where H2's buffer tree of 799 cells in 7 levels routed at 0.156 ns. Building the tree with the logic free (H4)
# changed nothing.
set clock_tree_buffers_only [dict get {readout 0 readout8 0 readout8_130 0 readout_short 1} $level]
set clock_max_slew 0.12
# root buffer of a clock port that has no frame
set clock_root_cell sg13g2_buf_8

# Hold is repaired to a margin of 0.1 ns. The memories' hold times are long at the slow corner, and estimated wires read them short.
set hold_margin 0.10

# Setup margin of the repairs on the global routes. readout's compare stage, built at 7.69 ns, lost 0.13 ns from
# the global routes to the extracted wires in release 1.6's first layout with the frame, so its margin is 0.15 ns,
# and readout8_130, built at the same period, starts from it.
set route_setup_margin [dict get {readout 0.15 readout8 0.05 readout8_130 0.15 readout_short 0.05} $level]

# Signals stay on Metal2 to Metal5. TopMetal1 carries only the grid, and TopMetal2 belongs to the chip.
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Global routing keeps room on the crowded low layers and little on the upper ones.
set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# antenna diodes and fill
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The kit's extraction rules are nominal. The slow corner takes their capacitance 12% up and the fast corner 12% down, the spread that the sign-off gives them.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}
