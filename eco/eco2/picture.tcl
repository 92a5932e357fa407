# Picture of the spare cells that ECO 2 uses and the new wires between them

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

set file [open $::env(USED_SPARES)]
set used [split [string trim [read $file]] "\n"]
close $file
foreach name $used {
    select -type Inst -name $name -highlight 0
}
select -type Inst -name spare_* -highlight 1
foreach net [[ord::get_db_block] getNets] {
    if {[string match eco2_* [$net getName]]} { select -type Net -name [$net getName] -highlight 2 }
}

# the part of the block between the two clusters, with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $used {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin 150
save_image -area [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $dbu + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + $margin}]] -width 800 $::env(PICTURE)

# the script runs in the graphical mode, where selections are drawn, and ends it
exit
