# Skew and insertion delay of the clock trees, from the registers' clock-pin arrivals at each corner

source flow/settings.tcl
source flow/timing.tcl
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

# Parasitics are the extracted ones where each corner's SPEF file is given, else estimates from the placement.
if {[info exists ::env(SPEF_SLOW)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_[string toupper $corner])
    }
} else {
    estimate_parasitics -placement
}

# The arrival of a rising edge at a clock pin, midway between early and late as the port budgets count it.
proc arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc spread {name times} {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%d %s from %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" [llength $times] $name $earliest $latest $mean [expr {$latest - $earliest}]]
}

# Registers are the tree's sinks. Memories are balanced against their own clock insertion delay, and clock gates sit inside the tree, so both are listed apart.
foreach clock {clk ring_clk} {
    set registers {}
    set memories {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            lappend memories $pin
        } else {
            lappend registers $pin
        }
    }
    foreach corner {slow fast} {
        set times [lmap pin $registers { arrival $pin $corner $clock }]
        set line "clock tree $clock at $corner: [spread registers $times]"
        if {$clock eq "clk" && $corner eq "slow"} {
            set clk_skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        }
        if {[llength $memories]} {
            set times [lmap pin $memories { arrival $pin $corner $clock }]
            append line "; [spread {memory clock pins} $times]"
        }
        puts $line
    }
}

# bound on the core clock's skew at the slow corner
if {[info exists ::env(CLOCK_SKEW_MAX)]} {
    if {$clk_skew > $::env(CLOCK_SKEW_MAX)} {
        puts [format "FAIL clock-tree: clk skew %.3f ns at the slow corner, above %.2f ns" $clk_skew $::env(CLOCK_SKEW_MAX)]
        exit 1
    }
    puts [format "clock-tree: clk skew %.3f ns at the slow corner, within %.2f ns" $clk_skew $::env(CLOCK_SKEW_MAX)]
}
