# Bad input for the floorplan check, the placed design with the weight memory turned by 90 degrees

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_weights* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
}
write_def $::env(ROTATED_DEF)
