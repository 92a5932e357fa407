# Supply grid of the readout block

source flow/settings.tcl
read_db $results/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps north-south, which are the block's supply pins. Over the standard cells the grid has
# no Metal5: fed at its TopMetal1 pins, the routed block drops 0.08% (1 mV at 34 mW) at sign-off, against 2%.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# Metal5 straps east-west over each memory cross its Metal4 supply pins. Most of the VDD! pins are stubs at the pin edge, so the first VDD and VSS pair lies at a fixed distance from that edge, and further pairs follow at the strap pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set height [expr {[$master getHeight] / double($dbu)}]
    set spacing [expr {$macro_strap_spacing}]
    if {[$inst getOrient] eq "MX"} {
        set first GROUND
        set offset [expr {fmod($height - $macro_strap_offset - 2 * $strap_width - $spacing, $strap_pitch)}]
    } else {
        set first POWER
        set offset $macro_strap_offset
    }
    set grid memory_[string map {. _} $name]
    define_pdn_grid -name $grid -macro -instances "^[string map {. \\.} $name]\$" -grid_over_boundary
    add_pdn_stripe -grid $grid -layer $strap_layer -width $strap_width -spacing $spacing -pitch $strap_pitch -offset $offset -starts_with $first
    add_pdn_connect -grid $grid -layers [list Metal4 $strap_layer]
    add_pdn_connect -grid $grid -layers [list $strap_layer $top_strap_layer]
}
pdngen

# The straps end at the die's edges. pdngen leaves them 0.22 um beyond, where they would meet a neighbour's wires.
set die [$block getDieArea]
proc clipped {box} {
    global die
    list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
        [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [clipped $box] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            set inside [clipped $box]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire $layer {*}$inside $shape
        }
    }
}

# The block's supply pins are its TopMetal1 straps alone. The rails and memory straps that reach the die edge keep no pin there.
set top_layer [[ord::get_db_tech] findLayer $top_strap_layer]
foreach net {VDD VSS} {
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            set straps [lmap box [$pin getBoxes] { expr {[$box getTechLayer] eq $top_layer ? [clipped $box] : [continue]} }]
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $port]
            foreach strap $straps { odb::dbBox_create $pin $top_layer {*}$strap }
            $pin setPlacementStatus FIRM
        }
    }
}

# Every supply net is in one piece.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Every shape of every memory supply pin has a via up to the Metal5 straps.
set landings {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            dict lappend landings $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {VDD! VDDARRAY! VSS!} {
        set iterm [$inst findITerm $pin]
        set net [[$iterm getNet] getName]
        set missed 0
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            set reached 0
            foreach landing [dict get $landings $net] {
                lassign $landing left bottom right top
                if {$left < [$rect xMax] && $right > [$rect xMin] && $bottom < [$rect yMax] && $top > [$rect yMin]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} { incr missed }
        }
        if {$missed} { error "pdn: $missed shapes of [$inst getName]/$pin reach no strap" }
    }
}

write_db $results/2_pdn.odb
