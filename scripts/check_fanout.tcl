# Fanout of the ADC broadcast and strobe registers in a placed or routed readout block, from its DEF

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# the specification's limit on these registers
set fanout_limit 24

# Register groups by instance name. Each group must match, so that a renamed register fails the check
# rather than dropping out of it.
set groups {
    "ADC sample copies" {^u_capture\.lane_[iq]\[}
    "lane strobes" {^u_window\.lane_(start|window_last|point_first|point_last)\[}
    "window and point strobes" {^u_window\.(window_start|point_done|point_done_copy|weight_frame|tag_stage|point_ready)\$}
    "strobe copies in the lanes" {^g_lane\[[0-9]+\]\.u_lane\.(second|open|mix_first|mix_last|sum_last)[\[$]}
}

source scripts/fanout_loads.tcl
set logic_inverters [logic_inverters $::env(SYNTH_NETLIST)]

# The synthesized netlist must be the one this layout was made from, or its inverter names mean nothing here.
# Of the layout's cells that carry the name of a synthesized inverter, nearly all are then inverters still.
set held 0
set inverters 0
foreach inst [$block getInsts] {
    if {![dict exists $logic_inverters [string map {\\ ""} [$inst getName]]]} continue
    incr held
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} { incr inverters }
}
puts "synthesis: $inverters of $held cells named as synthesized inverters are inverters"
if {$inverters < 0.95 * $held || $held == 0} {
    puts "FAIL fanout: $::env(SYNTH_NETLIST) is not the netlist that $::env(CHECK_DEF) was made from"
    exit 1
}

# DEF escapes the brackets of bus bits, and the patterns match the names without the escapes.
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach {group pattern} $groups {
        if {[regexp $pattern $name] && [$inst isCore] && [$inst findITerm CLK] ne "NULL"} {
            lappend registers [list $group $inst]
            break
        }
    }
}

# one line per register, then the worst of each group
set worst_name ""
set worst 0
set over {}
foreach {group pattern} $groups {
    set members [lmap entry $registers { expr {[lindex $entry 0] eq $group ? [lindex $entry 1] : [continue]} }]
    set group_worst 0
    set group_name ""
    foreach inst $members {
        set count [register_loads $inst]
        set name [string map {\\ ""} [$inst getName]]
        puts "fanout: $name $count"
        if {$count > $group_worst} {
            set group_worst $count
            set group_name $name
        }
        if {$count > $fanout_limit} { lappend over "$name $count" }
    }
    puts "group: $group, [llength $members] registers, worst $group_worst loads at $group_name"
    if {![llength $members]} { lappend over "no register in $group" }
    if {$group_worst > $worst} {
        set worst $group_worst
        set worst_name $group_name
    }
}

foreach entry $over {
    puts "over: $entry"
}
if {[llength $over]} {
    puts "FAIL fanout: [llength $over] over $fanout_limit loads, worst $worst at $worst_name"
    exit 1
}
puts "PASS fanout: [llength $registers] registers within $fanout_limit loads, worst $worst at $worst_name"
