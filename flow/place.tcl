# Placement of the readout block, timed at the slow corner

source flow/settings.tcl
source flow/scan.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/spares.tcl
source flow/reset_trees.tcl
source flow/port_frame.tcl
read_db $results/2_pdn.odb
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A buffer at every port. Repairs keep them, also the scan ports' own, which otherwise go as buffers that do not pay.
set_opt_config -keep_port_buffers 1
buffer_ports -buffer_cell $port_buffer
if {$port_frame_file eq ""} { hold_input_buffers scan_in* }
if {$placement_keep_logic} { set_opt_config -keep_logic 1 }

# The memories' tied pins share a tie cell in groups of neighbours along the pin edge, at most the kit's fanout
# of 8 to a cell. Left to the repairs, each of the 1,134 pins got a tie cell of its own, so the groups are held.
set block [ord::get_db_block]
set tie_groups 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set tied {}
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict lappend tied [[$driver getInst] getMaster] [list [[$iterm getBBox] xMin] $iterm]
    }
    dict for {master pins} $tied {
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set name tie_[string map {. _} [$memory getName]]_$tie_groups
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_out]
            [$tie findITerm [expr {[$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
            foreach pin $group {
                [lindex $pin 1] disconnect
                [lindex $pin 1] connect $net
            }
            $net setDoNotTouch 1
            incr tie_groups
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "ties: $tie_groups tie cells for the memories' tied pins"

# first placement, by which the scan chains are stitched
global_placement -timing_driven -density $placement_density
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
stitch_scan_chains [expr {round($scan_band_height * $dbu)}]

# port cells of the frame, once the chains' own port buffers exist
set block [ord::get_db_block]
set data_ports {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $frame_clock_ports} { lappend data_ports [$port getName] }
}
apply_port_frame $data_ports
block_frame_wires

global_placement -incremental -timing_driven -density $placement_density

# Without a frame, the output ports' last stage is sized for the chip's loads. Timing-driven placement puts back the
# sizes that it started from, so this comes after it. It may also have turned a port buffer into a pair of
# inverters, so the last stage keeps its function. The repairs would size them down for the paths behind them, so
# they are held.
if {$port_frame_file eq ""} {
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} continue
        set strength ""
        foreach {pattern strength} $output_drive {
            if {[string match $pattern [$port getName]]} break
            set strength ""
        }
        set driver [[[$port getNet] getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {$strength eq "" || ![regexp {^(sg13g2_(buf|inv))_[0-9]+$} $master match function]} {
            error "place: no driver size for [$port getName], driven by $master"
        }
        $driver swapMaster [[ord::get_db] findMaster ${function}_$strength]
        $driver setDoNotTouch 1
    }
}

# Spares go in once the registers have their places and the chains are stitched, so they stay out of the chains.
insert_spares

# reset trees, ahead of the repairs
set tree_buffers {}
foreach {name synchronizer masters} $reset_trees {
    lappend tree_buffers {*}[build_reset_tree $name $synchronizer $masters]
}
size_reset_trees $tree_buffers

# The scan enable is held by case analysis, so its tree is built on request.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
hold_reset_trees

# every cell on the supplies, the new buffers too
global_connect
check_supplies place

# Every endpoint has a constraint and every register a clock, the spare flops too.
with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
puts $findings
if {[string match *Warning* $findings]} { error "place: the constraints leave paths untimed" }

# reports at the slow corner
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $results/3_place_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/3_place_paths.rpt
report_wns -digits 3
report_tns -digits 3
report_design_area
report_summary place

write_db $results/3_place.odb
write_def $results/3_place.def
