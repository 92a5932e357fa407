# Floorplan of the readout block

source flow/settings.tcl
source flow/port_frame.tcl
source flow/scan.tcl
source flow/keepouts.tcl

# design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
source flow/timing.tcl
read_verilog $netlist
link_design $design
read_constraints

# The flops become scan flops first, so that the die is sized on the cells that are placed.
replace_scan_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# standard cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# memories, found by macro and instance name
proc memory {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] memories match $pattern" }
    return [lindex $found 0]
}

# Bank 0 sits on the south edge and bank 1 on the north edge, both flush east with their pins facing the middle
# band, and the two memories of a row one edge halo apart. The weights sit against the east edge at mid-height with
# their pins facing south to the kernel. Each entry is instance, orientation and lower-left corner in um.
proc memory_plan {width height} {
    global halo_edge row_height dbu
    set bank [memory u_sum_i0*]
    set bank_width [expr {[[$bank getMaster] getWidth] / double($dbu)}]
    set bank_height [expr {[[$bank getMaster] getHeight] / double($dbu)}]
    set weights [memory u_weights*]
    set weights_width [expr {[[$weights getMaster] getWidth] / double($dbu)}]
    set weights_height [expr {[[$weights getMaster] getHeight] / double($dbu)}]
    set east [expr {$width - $bank_width}]
    set west [expr {$width - 2 * $bank_width - $halo_edge}]
    set north [expr {$height - $bank_height}]
    set middle [expr {round(($height - $weights_height) / 2 / $row_height) * $row_height}]
    return [list \
        [list [memory u_sum_i0*] MX $west 0.0] \
        [list [memory u_sum_q0*] MX $east 0.0] \
        [list [memory u_sum_i1*] R0 $west $north] \
        [list [memory u_sum_q1*] R0 $east $north] \
        [list $weights R0 [expr {$width - $weights_width}] $middle]]
}

# Area of the memories with their halos, as a union clipped to the die.
proc keepout_area {plan width height} {
    set boxes {}
    foreach entry $plan {
        lassign $entry inst orientation x y
        lappend boxes [keepout_box $inst $orientation $x $y $width $height]
    }
    return [union_area $boxes]
}

set bank [[memory u_sum_i0*] getMaster]
set weights [[memory u_weights*] getMaster]
set least_width [expr {(2 * [$bank getWidth]) / $dbu + 2 * $halo_edge + $west_strip_min}]
set least_height [expr {(2 * [$bank getHeight] + [$weights getHeight]) / $dbu + 4 * $halo_pin_edge + 2 * $halo_edge}]

# Outline of a new level (make outline): a 1.5:1 rectangle, long side east-west, whose area outside the keep-outs the
# routed cells fill to the target. They are the scan netlist's cells grown by the tree, hold and repair buffers. The
# keep-outs depend on the die through the halos clipped at its edges, so a few rounds settle it. The die is whole
# rows and sites: of the heights a row either side of the exact one, each gets the least whole-site width that
# leaves the cells' area free, and the smaller die within 1% of 1.5:1 is taken. Rounding both sides up instead
# can add a whole row to the rule's area.
if {[info exists ::env(DERIVE_OUTLINE)]} {
    set free_area [expr {$cell_area * $cell_growth / $utilization}]
    set keepout 0.0
    for {set step 0} {$step < 10} {incr step} {
        set height [expr {max(sqrt(($free_area + $keepout) / $aspect_ratio), $least_height, $least_width / $aspect_ratio)}]
        set width [expr {$aspect_ratio * $height}]
        set keepout [keepout_area [memory_plan $width $height] $width $height]
    }
    set outline {}
    foreach rows [list [expr {floor($height / $row_height)}] [expr {ceil($height / $row_height)}]] {
        set rounded_height [expr {$rows * $row_height}]
        set rounded_width $width
        for {set step 0} {$step < 10} {incr step} {
            set keepout [keepout_area [memory_plan $rounded_width $rounded_height] $rounded_width $rounded_height]
            set rounded_width [expr {ceil(($free_area + $keepout) / $rounded_height / $site_width) * $site_width}]
        }
        if {abs($rounded_width / $rounded_height / $aspect_ratio - 1.0) > 0.01} continue
        if {$rounded_height < $least_height || $rounded_width < $least_width} continue
        if {![llength $outline] || $rounded_width * $rounded_height < [lindex $outline 0] * [lindex $outline 1]} {
            set outline [list $rounded_width $rounded_height]
        }
    }
    lassign $outline width height
    set keepout [keepout_area [memory_plan $width $height] $width $height]
    puts [format "outline: %s, cells %.0f um2 grown by %.3f to %.0f um2, keep-outs %.0f um2, die %.2f x %.2f um (%.0f um2, %.4f to 1, %.2f%% used), frozen at %.2f x %.2f um" \
        $level $cell_area $cell_growth [expr {$cell_area * $cell_growth}] $keepout $width $height [expr {$width * $height}] \
        [expr {$width / $height}] [expr {100.0 * $cell_area * $cell_growth / ($width * $height - $keepout)}] $die_width $die_height]
    exit
}

# The outline was frozen with the RTL. The utilization that it gives the netlist is reported, and the memories' plan must fit.
set width $die_width
set height $die_height
if {$width < $least_width || $height < $least_height} { error "floorplan: the memories do not fit in $width x $height um" }
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error "floorplan: $width x $height um is not whole sites and rows"
}
set keepout [keepout_area [memory_plan $width $height] $width $height]
puts [format "floorplan: die %.2f x %.2f um, cells %.0f um2, keep-outs %.0f um2, utilization %.1f%% now and %.1f%% once grown" \
    $width $height $cell_area $keepout [expr {100.0 * $cell_area / ($width * $height - $keepout)}] \
    [expr {100.0 * $cell_area * $cell_growth / ($width * $height - $keepout)}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite

# memories
foreach entry [memory_plan $width $height] {
    lassign $entry inst orientation x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Every memory lies inside the die, on the manufacturing grid, clear of the others' keep-outs.
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed [lmap entry [memory_plan $width $height] { lindex $entry 0 }]
foreach inst $placed {
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} { error "floorplan: [$inst getName] is off the manufacturing grid" }
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > round($width * $dbu) || [$box yMax] > round($height * $dbu)} {
        error "floorplan: [$inst getName] lies outside the die"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        lassign [placed_keepout $other] left bottom right top
        if {[$box xMin] < round($right * $dbu) && [$box xMax] > round($left * $dbu) && [$box yMin] < round($top * $dbu) && [$box yMax] > round($bottom * $dbu)} {
            error "floorplan: [$inst getName] lies within the keep-out of [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# rows clear of the memories and their halos
puts "floorplan: [cut_rows_at_keepouts [placed_keepouts]] rows cut at the keep-outs"

# A row on the south or north edge would put half of its supply rail outside the die, where the rail's vias meet the wires of the scan and ring pins. Those rows are left out.
set die [$block getDieArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} { odb::dbRow_destroy $row }
}

# tracks
foreach layer $track_layers {
    make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# The pins of a level with a frame are frozen: each takes its shape and place from the committed abstract, so that
# the chip can take any release in place of another.
if {$abstract ne ""} {
    place_frame_pins
} else {
    place_side_pins
}

write_db $results/1_floorplan.odb
