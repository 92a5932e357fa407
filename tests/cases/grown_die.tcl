# Bad input for the floorplan check, the placed design on a die one row taller than the frozen outline

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set row [[lindex [$block getRows] 0] getSite]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$row getHeight]}]]
write_def $::env(GROWN_DEF)
