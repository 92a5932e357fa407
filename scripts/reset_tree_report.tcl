# Structure and timing of the reset trees at the slow, typical and fast corners

source flow/settings.tcl

# The flow times slow and fast only. The typical views are added here, because sign-off judges the transition at
# clock pins there and the reset trees are held to the same limit.
dict set liberty_files typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros {
    dict lappend liberty_files typical $memory_views/lib/${macro}_typ_1p20V_25C.lib
}
set corners {slow typical fast}
source flow/timing.tcl
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

# Parasitics are the extracted ones where each corner's SPEF file is given (the nominal one for typical), else
# estimates from the placement.
if {[info exists ::env(SPEF_SLOW)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_[string toupper $corner])
    }
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "estimated parasitics"
}

# The buffers below a net with their level, the sinks, the fanout of every net, and the nets whose only load is
# a buffer.
proc walk_tree {net level} {
    global buffers sinks fanouts chains
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    dict set fanouts [$net getName] [llength $loads]
    foreach load $loads {
        set inst [$load getInst]
        if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend sinks $load
            continue
        }
        if {[llength $loads] == 1} {
            lappend chains "[[[$net getFirstOutput] getInst] getName] drives only [$inst getName]"
        }
        dict set buffers $inst $level
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { walk_tree $output [expr {$level + 1}] }
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The release edge at a pin, midway between early and late as the clock tree report counts it.
proc release {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival from $clock at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc worst_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 6 $pin }
    return [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
}

# The worst slack of a kind of check at the given endpoints, with the start of its path.
proc worst_check {pins corner kind} {
    with_output_to_variable text {
        report_checks -path_delay $kind -to $pins -scenes $corner -group_path_count 1 -digits 3
    }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        return "none"
    }
    return "$slack ns from $start"
}

puts "reset tree timing: layout constraints, which are the functional mode with scan_en and scan_mode left free,\
    so the pin's path through the scan bypass is timed beside the synchronizer's, and insertion is of the release\
    (rising) edge, midway between early and late"

# limits
set block [ord::get_db_block]
set level_limit 5
set fanout_limit 8
set transition_limit 0.150
set failures {}
set summary {}
foreach {name clock} {core clk ring ring_clk} {
    set root [$block findInst reset_${name}_0_000]
    if {$root eq "NULL"} {
        lappend failures "$name has no root buffer reset_${name}_0_000"
        continue
    }

    # structure
    set buffers [dict create $root 0]
    set sinks {}
    set fanouts {}
    set chains {}
    walk_tree [[$root findITerm X] getNet] 1
    set levels [tcl::mathfunc::max {*}[dict values $buffers]]
    set masters {}
    foreach buffer [dict keys $buffers] {
        dict incr masters [[$buffer getMaster] getName]
    }
    set sink_pins {}
    set reset_pins {}
    foreach sink $sinks {
        lappend sink_pins [pin_name $sink]
        if {[[$sink getMTerm] getName] eq "RESET_B"} { lappend reset_pins [pin_name $sink] }
    }
    set fanout 0
    dict for {net count} $fanouts {
        if {$count > $fanout} {
            set fanout $count
            set widest $net
        }
    }
    puts [format "reset tree %s: %d sinks (%d flip-flop resets, %d gate inputs), %d levels below the root,\
        %d buffers (%s), largest fanout %d (%s), %d chains" $name [llength $sinks] [llength $reset_pins] \
        [expr {[llength $sinks] - [llength $reset_pins]}] $levels [dict size $buffers] \
        [join [lmap {master count} [lsort -stride 2 $masters] { list $count $master }] ", "] $fanout $widest \
        [llength $chains]]
    if {$levels > $level_limit} {
        lappend failures "$name has $levels levels below the root, over $level_limit"
    }
    if {[llength $chains]} {
        lappend failures "$name has [llength $chains] chain(s), where [lindex $chains 0]"
    }
    if {$fanout > $fanout_limit} {
        lappend failures "$name net $widest has a fanout of $fanout, over $fanout_limit"
    }

    # timing at each corner
    set root_input "[$root getName]/A"
    set tree_pins [concat [lmap buffer [dict keys $buffers] { string cat [$buffer getName] /A }] $sink_pins]
    set reset_endpoints [get_pins $reset_pins]
    foreach corner $corners {
        set start [release $root_input $corner $clock]
        set delays [lmap pin $sink_pins { expr {[release $pin $corner $clock] - $start} }]
        set earliest [tcl::mathfunc::min {*}$delays]
        set latest [tcl::mathfunc::max {*}$delays]
        set transition 0.0
        foreach pin $tree_pins {
            set slew [worst_slew $pin $corner]
            if {$slew > $transition} {
                set transition $slew
                set slowest $pin
            }
        }
        puts [format "reset tree %s at %s (%s): insertion %.3f to %.3f ns, spread %.3f ns, worst transition %.3f ns\
            at %s" $name $corner $parasitics $earliest $latest [expr {$latest - $earliest}] $transition $slowest]
        puts "reset tree $name at $corner ($parasitics): recovery slack [worst_check $reset_endpoints $corner max],\
            removal slack [worst_check $reset_endpoints $corner min]"
        # The limit holds for the routed tree. Estimated wires of the long upper nets read up to twice the
        # extracted transition, so after the tree the figure is shown and not judged.
        if {$corner eq "typical"} {
            if {$parasitics eq "extracted parasitics" && $transition > $transition_limit} {
                lappend failures [format "%s has a transition of %.3f ns at %s at the typical corner with %s,\
                    over %.3f ns" $name $transition $slowest $parasitics $transition_limit]
            }
            lappend summary [format "%s %d levels, fanout %d, typical transition %.3f ns%s" \
                $name $levels $fanout $transition [expr {$parasitics eq "extracted parasitics" ? "" : " (not judged)"}]]
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL reset-trees: $failure"
    }
    exit 1
}
puts "PASS reset-trees: [join $summary {; }], no chains, with $parasitics"
