# Spare-cell clusters, placed among the registers

source flow/keepouts.tcl

# Cell kinds of one cluster, by name suffix, in its two halves. Each half has one flop and sits at a site of its
# own, so that the flops cover the block twice as densely as whole clusters would, at the same area.
set spare_halves {
    {dff0 sg13g2_sdfrbpq_1 inv0 sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1
     mux2 sg13g2_mux2_1 tielo0 sg13g2_tielo tiehi0 sg13g2_tiehi}
    {dff1 sg13g2_sdfrbpq_1 inv1 sg13g2_inv_1 xor2 sg13g2_xor2_1 buf1 sg13g2_buf_1 buf4 sg13g2_buf_4
     diode sg13g2_antennanp tielo1 sg13g2_tielo tiehi1 sg13g2_tiehi}
}
set spare_cells [concat {*}$spare_halves]

# Every input but the flops' clock is tied within its half, at most 8 pins to a tie, and the flops get no reset.
# The antenna diode is for new wires of a later change, which cannot add cells.
set spare_clock_pins {dff0/CLK dff1/CLK}
set spare_ties {
    tielo0 {dff0/D dff0/SCD dff0/SCE aoi21/A1 aoi21/A2 aoi21/B1 mux2/A0 mux2/A1}
    tiehi0 {dff0/RESET_B inv0/A nand2/A nand2/B nor2/A nor2/B mux2/S}
    tielo1 {dff1/D dff1/SCD dff1/SCE xor2/A xor2/B}
    tiehi1 {dff1/RESET_B inv1/A buf1/A buf4/A diode/A}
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
    global results spare_clusters spare_halves spare_ties spare_clock_pins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # registers
    set file [open $results/spare_registers.txt w]
    set registers 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        puts $file [format "%s %.3f %.3f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr registers
    }
    close $file

    # the core, then each memory's keep-out with room for a half-cluster
    set core [$block getCoreArea]
    set file [open $results/spare_keepouts.txt w]
    puts $file [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
    foreach keepout [placed_keepouts] {
        lassign $keepout left bottom right top
        puts $file [list [expr {$left - 20.0}] [expr {$bottom - 20.0}] [expr {$right + 20.0}] [expr {$top + 20.0}]]
    }
    close $file
    set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
    puts [exec $python flow/spare_sites.py $results/spare_registers.txt $results/spare_keepouts.txt $results/spare_sites.txt \
        --clusters $spare_clusters]

    # half-clusters, two lines of the sites file to a cluster
    set file [open $results/spare_sites.txt]
    set sites [split [string trim [read $file]] "\n"]
    close $file
    set clock [[$block findBTerm clk] getNet]
    set row_site [[lindex [$block getRows] 0] getSite]
    set site_width [$row_site getWidth]
    set row_height [$row_site getHeight]
    set rows [expr {int(([$core yMax] - [$core yMin]) / $row_height)}]
    set spares {}
    set index 0
    foreach site $sites {
        lassign [clear_of_memories {*}$site 20.0] x y
        set prefix [format "spare_%02d" [expr {$index / 2}]]
        set half [lindex $spare_halves [expr {$index % 2}]]

        # The flop is centred on the site and the gates stand in a row beside it, so that legalization moves the
        # flop little. In run CT3 the cells of a half, all set on the site, spread over rows and took the flop 16 um
        # off it.
        set row [expr {min(max(int(floor(($y * $dbu - [$core yMin]) / $row_height)), 1), $rows - 2)}]
        set left [expr {[$core xMin] + $site_width * round(($x * $dbu - [$core xMin]) / $site_width)}]
        set left [expr {$left - $site_width * round([[$db findMaster [lindex $half 1]] getWidth] / 2.0 / $site_width)}]
        set gate_x $left
        foreach {kind master} $half {
            set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            set width [[$cell getMaster] getWidth]
            if {[string match dff* $kind]} {
                $cell setLocation $left [expr {[$core yMin] + $row * $row_height}]
            } else {
                $cell setLocation $gate_x [expr {[$core yMin] + ($row + 1) * $row_height}]
                set gate_x [expr {$gate_x + $width}]
            }
            $cell setPlacementStatus PLACED
            lappend spares $cell
        }
        foreach {tie pins} $spare_ties {
            if {![dict exists $half $tie]} continue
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
            if {[dict exists $half $kind]} { [[$block findInst ${prefix}_$kind] findITerm $terminal] connect $clock }
        }
        incr index
    }

    # The legalizer sets the halves beside their sites, and from then on they stay.
    detailed_placement
    # The flops stay free of dont_touch until their clock leaves are built.
    foreach cell $spares {
        $cell setPlacementStatus FIRM
        if {![string match *_dff* [$cell getName]]} { $cell setDoNotTouch 1 }
    }
    puts "spares: $spare_clusters clusters in $index halves of [expr {[llength $spares] / $index}] cells from $registers registers"
}

# The spare flops are sinks of the tree like every register, so the tree builder balances their leaves. From then
# on they stay out of the repairs like the rest of their clusters.
proc hold_spare_flops {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_dff* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}
