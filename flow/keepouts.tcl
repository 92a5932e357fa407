# Keep-outs of the memories

# A memory's box with its halos in um, clipped to the die. The pins lie on the master's south edge, so they face
# south in R0 and MY and north in MX and R180. An edge named in halo_wide_edges takes its own width.
proc keepout_box {inst orientation x y die_width die_height} {
    global halo_pin_edge halo_edge halo_wide_edges
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set halo [dict create south $halo_edge north $halo_edge west $halo_edge east $halo_edge]
    dict set halo [expr {$orientation in {R0 MY} ? "south" : "north"}] $halo_pin_edge
    foreach {pattern edge value} $halo_wide_edges {
        if {[string match $pattern [$inst getName]]} { dict set halo $edge $value }
    }
    return [list [expr {max(0.0, $x - [dict get $halo west])}] [expr {max(0.0, $y - [dict get $halo south])}] \
        [expr {min($die_width, $x + $width + [dict get $halo east])}] [expr {min($die_height, $y + $height + [dict get $halo north])}]]
}

proc placed_keepout {inst} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set box [$inst getBBox]
    return [keepout_box $inst [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

proc placed_keepouts {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [placed_keepout $inst] }
    }
    return $boxes
}

# area of a union of boxes
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# Rows are cut to whole sites outside every keep-out that they cross.
proc cut_rows_at_keepouts {boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set pitch [$site getWidth]
        set blocked {}
        foreach keepout $boxes {
            lassign [lmap value $keepout { expr {round($value * $dbu)} }] left bottom right top
            if {$bottom < [$box yMax] && $top > [$box yMin] && $left < [$box xMax] && $right > [$box xMin]} {
                lappend blocked [list $left $right]
            }
        }
        if {![llength $blocked]} continue
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach range [lsort -integer -index 0 $blocked] {
            lassign $range left right
            set kept {}
            foreach piece $pieces {
                lassign $piece from to
                if {$left > $from} { lappend kept [list $from [expr {min($to, $left)}]] }
                if {$right < $to} { lappend kept [list [expr {max($from, $right)}] $to] }
            }
            set pieces $kept
        }
        set name [$row getName]
        set origin [$box xMin]
        set y [$box yMin]
        set orientation [$row getOrient]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece from to
            set start [expr {$origin + (($from - $origin + $pitch - 1) / $pitch) * $pitch}]
            set sites [expr {($to - $start) / $pitch}]
            if {$sites < 1} continue
            odb::dbRow_create $block ${name}_$index $site $start $y $orientation HORIZONTAL $sites $pitch
            incr index
        }
        incr cut
    }
    return $cut
}
