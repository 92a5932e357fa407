# ECO 1 on the routed readout block: the strict threshold compare

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
set start $results/6_final.odb
set results build/eco1/flow
read_db $start
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
source $results/patch.tcl

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Every net whose pins change is routed anew. The global routes of the session are updated at its end.
global_route -start_incremental -allow_congestion

# netlist edits
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} $pins {
        [$inst findITerm $pin] connect [find_net $net_name]
    }
}

foreach input $eco_inputs {
    lassign $input inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

set loose_nets {}
foreach inst_name $eco_removed {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $iterm disconnect
            lappend loose_nets $net
        }
    }
    odb::dbInst_destroy $inst
}

set removed_nets 0
foreach net [lsort -unique $loose_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "eco: [llength $eco_cells] cells added, [llength $eco_removed] removed, $removed_nets nets removed"
global_connect

# Placement. Each new cell starts at the centre of the pins that it connects, and only the new cells are then
# legalized, into the gaps of the removed cells and the filler next to them.
proc pin_centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
            lassign [$owner getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A centre that falls on a memory or its halo moves to the nearest edge of the halo, so that a chain of new cells
# stays on one side of the memory.
proc outside_memories {x y} {
    global block macro_halo
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - $halo}]
        set x_high [expr {[$box xMax] + $halo}]
        set y_low [expr {[$box yMin] - $halo}]
        set y_high [expr {[$box yMax] + $halo}]
        if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
        set edges [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
            [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    }
    return [list $x $y]
}

set new_insts [lmap cell $eco_cells { $block findInst [lindex $cell 0] }]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set centre [pin_centre $inst]
        if {$centre ne {}} {
            $inst setLocation {*}[outside_memories {*}$centre]
            $inst setPlacementStatus PLACED
        }
    }
}

foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] connects to no placed cell" }
}

# Nets that keep their pins keep their wires.
proc held {net} {
    global start_nets eco_nets
    return [expr {![$net isSpecial] && [dict exists $start_nets [$net getName]] && [lsearch -exact $eco_nets [$net getName]] < 0}]
}

# Only the new cells are legalized, with the start's cells held. The filler is taken out for it, and put back with
# its own names and places wherever no new cell landed.
proc legalize {new_insts} {
    global block start_cells fill_cells
    set spare_fill {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
        lassign [$inst getLocation] x y
        lappend spare_fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }

    # Sites under the wires of Metal1 and Metal2 that stay are kept free, so that the router reaches the new cells'
    # pins without moving other nets.
    set reach [expr {60 * [$block getDbUnitsPerMicron]}]
    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    foreach inst $new_insts {
        lassign [$inst getLocation] x y
        set x_low [expr {min($x_low, $x - $reach)}]
        set y_low [expr {min($y_low, $y - $reach)}]
        set x_high [expr {max($x_high, $x + $reach)}]
        set y_high [expr {max($y_high, $y + $reach)}]
    }
    set blockages {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || ![held $net]} continue
        set box [$wire getBBox]
        if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
            if {[$shape xMax] < $x_low || [$shape xMin] > $x_high || [$shape yMax] < $y_low || [$shape yMin] > $y_high} continue
            lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }

    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus [dict get $start_cells [$inst getName]] }
    }

    set taken [dict create]
    foreach inst $new_insts {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set replaced {}
    foreach fill $spare_fill {
        lassign $fill name master_name x y orient status
        set master [[ord::get_db] findMaster $master_name]
        set x_high [expr {$x + [$master getWidth]}]
        set overlap 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $x_high && [lindex $span 1] > $x} { set overlap 1 }
            }
        }
        if {$overlap} {
            if {[dict exists $start_cells $name]} { lappend replaced $name }
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    filler_placement -prefix eco1_fill_ $fill_cells
    global_connect
    return $replaced
}

proc new_cells {} {
    global block start_cells
    set insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && ![string match eco1_fill_* [$inst getName]]} { lappend insts $inst }
    }
    return $insts
}

set replaced_fill [legalize $new_insts]
puts "eco: [llength $replaced_fill] filler cells of the start replaced by new cells"

# Timing repair of the new logic, on estimated wires. The start's cells and the nets that keep their pins are held, so
# that repair sizes and buffers only the new logic. The margin allows for the detours of routing around held wires,
# which cost the compare stage 0.2 to 0.5 ns of slack in trial runs.
set eco_setup_margin 0.5
estimate_parasitics -placement
set touched_before {}
foreach net [$block getNets] {
    if {![held $net] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend touched_before $net
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
    $inst setDoNotTouch 1
    lappend touched_before $inst
}
set endpoints [get_pins [lmap input $eco_inputs { string cat [lindex $input 0] / [lindex $input 1] }]]
report_checks -corner slow -path_delay max -to $endpoints -format end
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus [dict get $start_cells [$inst getName]] }
}
report_checks -corner slow -path_delay max -to $endpoints -format end
report_checks -corner fast -path_delay min -to $endpoints -format end
foreach object $touched_before {
    $object setDoNotTouch 0
}

set new_insts [new_cells]
set replaced_fill [lsort -unique [concat $replaced_fill [legalize $new_insts]]]
check_supplies eco
puts "eco: [llength $new_insts] new cells, [llength $replaced_fill] filler cells of the start replaced"

# Routing of the changed nets. The router moves wires that are in its way, so the wires of every other net are held
# as special wiring while it runs, and given back to their nets after it. Special wiring keeps only the layers'
# spacing, so the clock nets with a non-default rule stay ordinary nets, whose wider spacing the router keeps.
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is missing" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![held $net] || [$net getNonDefaultRule] ne "NULL"} continue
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
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        lappend wide_nets $net [list [[$net getWire] getLength] [[$net getWire] count]]
    }
}
puts "eco: [expr {[llength $held] / 2}] nets held, [expr {[llength $wide_nets] / 2}] with a non-default rule left to the router"

detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
set moved 0
foreach {net wire} $wide_nets {
    if {[list [[$net getWire] getLength] [[$net getWire] count]] ne $wire} { incr moved }
}
puts "eco: $moved nets with a non-default rule rerouted"

foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# The router's checker, the wiring trace and the antenna rules find nothing.
drt::check_drc -output_file $results/eco_route_check.rpt
set report [open $results/eco_route_check.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
set opens [check_wiring]
set antennas [check_antennas -report_file $results/eco_route_antennas.rpt]
puts "eco route: $markers router markers, $opens wiring faults, $antennas antenna violations"
if {$markers || $opens || $antennas} { error "eco: the routed design is not clean" }

# removed cells for the sign-off's frozen check, and the filler that new cells took
set file [open $results/removed_cells.txt w]
puts $file [join $eco_removed "\n"]
close $file
set file [open $results/replaced_fill.txt w]
puts $file [join $replaced_fill "\n"]
close $file
set file [open $results/added_cells.txt w]
puts $file [join [lmap inst [new_cells] { $inst getName }] "\n"]
close $file

write_db $results/5_2_route.odb
