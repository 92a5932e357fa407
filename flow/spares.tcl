# Spare-cell clusters, placed among the registers

source flow/keepouts.tcl

# cell kinds of one cluster, by name suffix
set spare_cells {
    dff0 sg13g2_sdfrbpq_1
    dff1 sg13g2_sdfrbpq_1
    inv0 sg13g2_inv_1
    inv1 sg13g2_inv_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_1
    buf1 sg13g2_buf_1
    buf4 sg13g2_buf_4
    diode sg13g2_antennanp
    tielo0 sg13g2_tielo
    tielo1 sg13g2_tielo
    tiehi0 sg13g2_tiehi
    tiehi1 sg13g2_tiehi
}

# Every input but the flops' clock is tied within the cluster, at most 8 pins to a tie, and the flops get no reset.
# The flops' clock pins join the core clock before the tree is built, so that the tree gives each a leaf near its
# cluster and a later change needs no new clock wire. The antenna diode is for new wires of a later change, which
# cannot add cells.
set spare_clock_pins {dff0/CLK dff1/CLK}
set spare_ties {
    tielo0 {dff0/D dff0/SCD dff0/SCE dff1/D dff1/SCD dff1/SCE}
    tiehi0 {dff0/RESET_B dff1/RESET_B inv0/A inv1/A nand2/A nand2/B nor2/A nor2/B}
    tielo1 {aoi21/A1 aoi21/A2 aoi21/B1 xor2/A xor2/B mux2/A0 mux2/A1 mux2/S}
    tiehi1 {buf1/A buf4/A diode/A}
}

proc spare_weight {name} {
    global spare_weighted spare_weight
    foreach pattern $spare_weighted {
        if {[string match $pattern $name]} { return $spare_weight }
    }
    return 1.0
}

# A point on a memory or its halo moves to the nearest place outside it, with room for what goes there.
proc clear_of_memories {x y room} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    for {set round 0} {$round < 10} {incr round} {
        set moved 0
        foreach keepout [placed_keepouts] {
            lassign $keepout left bottom right top
            set left [expr {$left - $room}]
            set right [expr {$right + $room}]
            set bottom [expr {$bottom - $room}]
            set top [expr {$top + $room}]
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
            set options {}
            if {$left > [$core xMin] / double($dbu) + 20.0} { lappend options [list [expr {$x - $left}] $left $y] }
            if {$right < [$core xMax] / double($dbu) - 20.0} { lappend options [list [expr {$right - $x}] $right $y] }
            if {$bottom > [$core yMin] / double($dbu) + 20.0} { lappend options [list [expr {$y - $bottom}] $x $bottom] }
            if {$top < [$core yMax] / double($dbu) - 20.0} { lappend options [list [expr {$top - $y}] $x $top] }
            lassign [lindex [lsort -real -index 0 $options] 0] distance x y
            set moved 1
        }
        if {!$moved} { return [list $x $y] }
    }
    error "no place clear of the memories near $x $y"
}

proc insert_spares {} {
    global results spare_clusters spare_cells spare_ties spare_clock_pins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # registers and their weights
    set file [open $results/spare_registers.txt w]
    set registers 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        puts $file [format "%s %.3f %.3f %s" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [spare_weight [$inst getName]]]
        incr registers
    }
    close $file
    set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
    puts [exec $python flow/spare_sites.py $results/spare_registers.txt $results/spare_centres.txt --count $spare_clusters]

    # clusters
    set file [open $results/spare_centres.txt]
    set centres [split [string trim [read $file]] "\n"]
    close $file
    set clock [[$block findBTerm clk] getNet]
    set spares {}
    set index 0
    foreach centre $centres {
        lassign [clear_of_memories {*}$centre 20.0] x y
        set prefix [format "spare_%02d" $index]
        foreach {kind master} $spare_cells {
            set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            set width [[$cell getMaster] getWidth]
            $cell setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu)}]
            $cell setPlacementStatus PLACED
            lappend spares $cell
        }
        foreach {tie pins} $spare_ties {
            set net [odb::dbNet_create $block ${prefix}_${tie}_out]
            [[$block findInst ${prefix}_$tie] findITerm [expr {[string match tielo* $tie] ? "L_LO" : "L_HI"}]] connect $net
            foreach pin $pins {
                lassign [split $pin /] kind terminal
                [[$block findInst ${prefix}_$kind] findITerm $terminal] connect $net
            }
            $net setDoNotTouch 1
        }
        foreach pin $spare_clock_pins {
            lassign [split $pin /] kind terminal
            [[$block findInst ${prefix}_$kind] findITerm $terminal] connect $clock
        }
        incr index
    }

    # The legalizer sets the clusters beside their centres, and from then on they stay.
    detailed_placement
    # The flops stay free of dont_touch until their tree is built, which refuses such sinks.
    foreach cell $spares {
        $cell setPlacementStatus FIRM
        if {![string match *_dff* [$cell getName]]} { $cell setDoNotTouch 1 }
    }
    puts "spares: $index clusters of [expr {[llength $spare_cells] / 2}] cells from $registers registers"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance_between {first second} {
    lassign [centre_of $first] x y
    lassign [centre_of $second] other_x other_y
    return [expr {(abs($x - $other_x) + abs($y - $other_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc output_net {inst} {
    return [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
}
proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}
proc driver_of_net {net} {
    return [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
}
proc nearest_free_leaf {inst leaves reach} {
    global clock_cluster_size
    set nearest ""
    foreach leaf $leaves {
        if {[load_count [output_net $leaf]] >= $clock_cluster_size} continue
        set distance [distance_between $inst $leaf]
        if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 0])} { set nearest [list $distance $leaf] }
    }
    return [lindex $nearest 1]
}

# A spare flop that the tree clustered with far registers moves to the nearest leaf of the core clock within reach
# that has a load to spare and drives flip-flops alone. A cluster with no such leaf gets a leaf buffer of its own
# beside it, on the branch that feeds the nearest leaf of the clock. Leaves behind clock gates are not taken, since
# a spare flop there would see no edge while its gate is closed.
proc clock_spares_near {} {
    global spare_clock_distance_max clock_cluster_size

    # Leaves of the core clock that drive flip-flops alone. A leaf that drives clock gates comes earlier in the
    # tree, by the gates' own delay.
    set block [ord::get_db_block]
    set clock_leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set loads [lmap iterm [[output_net $inst] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [[$iterm getInst] getMaster]} }]
        if {[llength [lsearch -all -inline -not -regexp [lmap master $loads { $master getName }] {^sg13g2_s?df}]]} continue
        if {[regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} { lappend clock_leaves $inst }
    }

    set moved 0
    set new_leaves 0
    foreach flop [$block getInsts] {
        if {![string match spare_*_dff* [$flop getName]]} continue
        set pin [$flop findITerm CLK]
        set driver [driver_of_net [$pin getNet]]
        if {$driver in $clock_leaves && [distance_between $flop $driver] <= $spare_clock_distance_max} continue
        set leaf [nearest_free_leaf $flop $clock_leaves $spare_clock_distance_max]
        if {$leaf eq ""} {
            regexp {^(spare_[0-9]+)_} [$flop getName] -> cluster
            set leaf [$block findInst clock_leaf_$cluster]
            if {$leaf eq "NULL"} {
                set branches [lsort -real -index 0 [lmap near $clock_leaves { list [distance_between $flop $near] $near }]]
                foreach branch $branches {
                    set near [lindex $branch 1]
                    set feed [[$near findITerm A] getNet]
                    if {[load_count $feed] < $clock_cluster_size} break
                }
                set leaf [odb::dbInst_create $block [$near getMaster] clock_leaf_$cluster]
                lassign [centre_of $flop] x y
                $leaf setLocation [expr {round($x)}] [expr {round($y)}]
                $leaf setPlacementStatus PLACED
                [$leaf findITerm A] connect $feed
                set net [odb::dbNet_create $block ${cluster}_clock]
                $net setSigType CLOCK
                [$leaf findITerm X] connect $net
                $leaf setDoNotTouch 1
                incr new_leaves
            }
        }
        $pin disconnect
        $pin connect [output_net $leaf]
        incr moved
    }
    puts "spares: $moved spare flops moved to a nearer clock leaf, $new_leaves leaf buffers added beside their clusters"
    foreach inst [$block getInsts] {
        if {[string match spare_*_dff* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}
