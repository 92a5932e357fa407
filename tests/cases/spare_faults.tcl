# Bad inputs for the floorplan check's spare verdicts, the placed design with one fault each

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_FAULTS)
foreach name {spare_00_nand2 spare_00_mux2 spare_00_xor2} {
    if {[$block findInst $name] eq "NULL"} { error "no $name" }
}

# A spare one site east of its place, and still fixed. The database moves no fixed cell, so it is let loose for
# the move.
set cell [$block findInst spare_00_nand2]
set site [[lindex [$block getRows] 0] getSite]
lassign [$cell getLocation] x y
$cell setPlacementStatus PLACED
$cell setLocation [expr {$x + [$site getWidth]}] $y
$cell setPlacementStatus FIRM
write_def ${prefix}_moved.def
$cell setPlacementStatus PLACED
$cell setLocation $x $y
$cell setPlacementStatus FIRM
puts "moved: spare_00_nand2 one site east"

# a spare input off its tie
set pin [[$block findInst spare_00_mux2] findITerm S]
set net [$pin getNet]
$pin disconnect
write_def ${prefix}_untied.def
$pin connect $net
puts "untied: spare_00_mux2/S"

# The first register goes to the west corner of the core that is farther from every spare flop. The east corners
# lie under memories.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set flops {}
set register ""
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend flops [centre $inst]
    } elseif {$register eq ""} {
        set register $inst
    }
}
set core [$block getCoreArea]
set width [[$register getMaster] getWidth]
set height [[$register getMaster] getHeight]
set farthest 0
foreach corner [list [list [$core xMin] [$core yMin]] [list [$core xMin] [expr {[$core yMax] - $height}]]] {
    lassign $corner x y
    set nearest [tcl::mathfunc::min {*}[lmap flop $flops { expr {abs($x + $width / 2.0 - [lindex $flop 0]) + abs($y + $height / 2.0 - [lindex $flop 1])} }]]
    if {$nearest > $farthest} {
        set farthest $nearest
        set place $corner
    }
}
if {$farthest / double($dbu) <= $spare_distance_max} { error "no corner farther than $spare_distance_max um from a spare flop" }
lassign [$register getLocation] x y
$register setLocation {*}$place
write_def ${prefix}_far.def
$register setLocation $x $y
puts [format "far: %s %.1f um from the nearest spare flop" [string map {\\ ""} [$register getName]] [expr {$farthest / double($dbu)}]]

# A spare flop's clock from the clock gate farthest from it, and another spare flop's clock pin on its half's tie
set flop [$block findInst spare_00_dff0]
lassign [centre $flop] x y
set farthest 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] gate_x gate_y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance > $farthest} {
        set farthest $distance
        set gate $inst
    }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
$pin connect [[$gate findITerm GCLK] getNet]
write_def ${prefix}_gated_clock.def
$pin disconnect
$pin connect $net
puts [format "gated clock: spare_00_dff0 clocked by %s, %.1f um away" [$gate getName] [expr {$farthest / double($dbu)}]]
set pin [[$block findInst spare_00_dff1] findITerm CLK]
set net [$pin getNet]
$pin disconnect
$pin connect [[[$block findInst spare_00_tielo1] findITerm L_LO] getNet]
write_def ${prefix}_unclocked.def
$pin disconnect
$pin connect $net
puts "unclocked: spare_00_dff1/CLK on spare_00_tielo1"

# a cluster without its XOR2
odb::dbInst_destroy [$block findInst spare_00_xor2]
write_def ${prefix}_no_xor2.def
puts "removed: spare_00_xor2"
