# Buffer trees of the two resets, from each synchronizer's scan bypass to its registers

# The input pins that a net reaches through buffers and pairs of inverters, and the cells passed. With its net
# ideal, synthesis may drive a reset through two inverters in place of buffers.
proc reset_sinks {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
            lassign [reset_sinks [[$inst findITerm X] getNet]] more passed
            lappend sinks {*}$more
            lappend buffers $inst {*}$passed
            continue
        }
        set second ""
        if {[regexp {^sg13g2_inv_[0-9]+$} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set loads [lmap pin [[[$inst findITerm Y] getNet] getITerms] {
                if {![$pin isInputSignal]} continue
                set pin
            }]
            if {[llength $loads] == 1 && [regexp {^sg13g2_inv_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set second [[lindex $loads 0] getInst]
            }
        }
        if {$second ne "" && [[$second findITerm Y] getNet] ne "NULL"} {
            lassign [reset_sinks [[$second findITerm Y] getNet]] more passed
            lappend sinks {*}$more
            lappend buffers $inst $second {*}$passed
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $buffers]
}

proc reset_output {inst} {
    set pin [$inst findITerm X]
    if {$pin eq "NULL"} { set pin [$inst findITerm Y] }
    return [$pin getNet]
}

# The output net of the synchronizer's bypass: of the cells that its last stage drives, through buffers too, the
# one that reaches the most reset pins.
proc reset_root_net {synchronizer} {
    set block [ord::get_db_block]
    set last ""
    foreach inst [$block getInsts] {
        if {[string match "$synchronizer.stage\\\[1\\\]*" [string map {\\ ""} [$inst getName]]]} { set last $inst }
    }
    if {$last eq ""} { error "reset trees: no last stage of $synchronizer" }
    set best ""
    set most 0
    foreach iterm [lindex [reset_sinks [[$last findITerm Q] getNet]] 0] {
        foreach pin [[$iterm getInst] getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            set resets 0
            foreach sink [lindex [reset_sinks [$pin getNet]] 0] {
                if {[[$sink getMTerm] getName] eq "RESET_B"} { incr resets }
            }
            if {$resets > $most} {
                set most $resets
                set best [$pin getNet]
            }
        }
    }
    if {$best eq ""} { error "reset trees: $synchronizer drives no reset pin" }
    return $best
}

# Recursive bisection into groups of at most size items, each item {x y payload}. The wider side is cut at the
# point that leaves each part a whole number of groups.
proc reset_groups {items size span} {
    set count [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$groups <= 1 && ($count == 1 || $width + $height <= $span)} { return [list $items] }
    set groups [expr {max($groups, 2)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set first_groups [expr {$groups / 2}]
    set split [expr {($count * $first_groups + $groups - 1) / $groups}]
    return [concat [reset_groups [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
        [reset_groups [lrange $sorted $split end] $size $span]]
}

proc reset_centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc build_reset_tree {name synchronizer masters} {
    global reset_leaf_size reset_branch_size reset_leaf_span reset_leaf_buffer
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root_net [reset_root_net $synchronizer]

    # sinks, with any buffers of synthesis taken out
    lassign [reset_sinks $root_net] sinks removed
    foreach buffer $removed {
        set net [reset_output $buffer]
        odb::dbInst_destroy $buffer
        if {$net ne "NULL" && $net ne $root_net} { odb::dbNet_destroy $net }
    }
    set items {}
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $sink]
    }

    # levels from the sinks up, until one buffer is left; only the leaves are bounded in span
    set levels {}
    set size $reset_leaf_size
    set span $reset_leaf_span
    while {1} {
        set groups [reset_groups $items $size $span]
        lappend levels $groups
        if {[llength $groups] == 1} break
        set items [lmap group $groups { concat [reset_centroid $group] [list $group] }]
        set size $reset_branch_size
        set span 1e9
    }

    # buffers from the root down, each at the centroid of what it drives, clear of the memories
    set depth [llength $levels]
    set parents [list [list $root_net [lindex $levels end 0]]]
    set tree {}
    for {set level 0} {$level < $depth} {incr level} {
        set master [expr {$level == $depth - 1 ? $reset_leaf_buffer : [lindex $masters [expr {min($level, [llength $masters] - 1)}]]}]
        set next {}
        set index 0
        foreach parent $parents {
            lassign $parent input group
            set buffer [odb::dbInst_create $block [$db findMaster $master] [format "reset_%s_%d_%03d" $name $level $index]]
            set output [odb::dbNet_create $block "[$buffer getName]_out"]
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            lassign [clear_of_memories {*}[reset_centroid $group] 5.0] x y
            $buffer setLocation [expr {round($x * $dbu - [[$buffer getMaster] getWidth] / 2)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend tree $buffer
            foreach item $group {
                set load [lindex $item 2]
                if {$level == $depth - 1} {
                    $load disconnect
                    $load connect $output
                } else {
                    lappend next [list $output $load]
                }
            }
            incr index
        }
        set parents $next
    }
    # The synchronizer and its bypass move beside the root, so that the root's input is short and the long wire
    # lies on the asynchronous path from the pin.
    set root [lindex $tree 0]
    set bypass [[$root_net getFirstOutput] getInst]
    set moved [list $bypass]
    foreach inst [$block getInsts] {
        if {[string match "$synchronizer.stage*" [$inst getName]]} { lappend moved $inst }
    }
    foreach inst $moved {
        $inst setLocation {*}[$root getLocation]
        $inst setPlacementStatus PLACED
    }

    # The last stage drives the bypass directly and its scan output through a buffer of its own beside it, and
    # the net from the stage is held. Otherwise the buffers that placement put on that net chain it out to the
    # stage's neighbour in its scan chain, with the bypass at the far end: in run CT8 the core release crossed
    # readout8 and came back through 35 buffers, 4.6 ns of its recovery path.
    foreach inst $moved {
        if {[string match "$synchronizer.stage\\\[1\\\]*" [string map {\\ ""} [$inst getName]]]} { set last $inst }
    }
    set stage_net [[$last findITerm Q] getNet]
    lassign [reset_sinks $stage_net] loads passed
    foreach buffer $passed {
        set net [reset_output $buffer]
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    set scan_net ""
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            $iterm connect $stage_net
            continue
        }
        if {$scan_net eq ""} {
            set buffer [odb::dbInst_create $block [$db findMaster $reset_leaf_buffer] scan_buffer_$name]
            set scan_net [odb::dbNet_create $block scan_buffer_${name}_out]
            [$buffer findITerm A] connect $stage_net
            [$buffer findITerm X] connect $scan_net
            $buffer setLocation {*}[$root getLocation]
            $buffer setPlacementStatus PLACED
        }
        $iterm connect $scan_net
    }
    $stage_net setDoNotTouch 1

    puts "reset trees: $name, [llength $sinks] sinks, [llength $tree] buffers in $depth levels ([expr {$depth - 1}] below the root), [llength $removed] buffers of synthesis removed"
    return $tree
}

# Each buffer, leaves first, takes the next size up until the transition at its loads meets the target on
# estimated wires. The trees are then held against the repairs.
proc size_reset_trees {buffers} {
    global reset_slew_target reset_buffer_sizes
    estimate_parasitics -placement
    set resized 0
    foreach buffer [lreverse $buffers] {
        while {1} {
            set worst 0.0
            foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
            }
            set size [lsearch $reset_buffer_sizes [[$buffer getMaster] getName]]
            if {$worst <= $reset_slew_target || $size < 0 || $size == [llength $reset_buffer_sizes] - 1} break
            $buffer swapMaster [[ord::get_db] findMaster [lindex $reset_buffer_sizes [expr {$size + 1}]]]
            incr resized
        }
    }
    set masters {}
    foreach buffer $buffers {
        dict incr masters [[$buffer getMaster] getName]
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
    puts "reset trees: $resized resizes for a transition of at most $reset_slew_target ns on estimated wires, [lsort -stride 2 $masters]"
}

# Once legalized, the trees' buffers keep their places.
proc hold_reset_trees {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match reset_* [$inst getName]] && [$inst isDoNotTouch]} { $inst setPlacementStatus FIRM }
    }
}
