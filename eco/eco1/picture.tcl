# Picture of ECO 1's cells round the weight memory

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false

set file [open $::env(ADDED_CELLS)]
foreach name [split [string trim [read $file]] "\n"] {
    select -type Inst -name $name -highlight 0
}
close $file

# the kernel's side of the block, from the weight memory's west edge to the die's east edge
set memory [[ord::get_db_block] findInst u_weights.u_macro]
set box [$memory getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin 80
save_image -area [list [expr {[$box xMin] / $dbu - 2 * $margin}] [expr {[$box yMin] / $dbu - $margin}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu + $margin}]] -width 800 $::env(PICTURE)

# the script runs in the graphical mode, where selections are drawn, and ends it
exit
