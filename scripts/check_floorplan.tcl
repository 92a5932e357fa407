# Floorplan, scan and spare-cell targets of a placed or routed readout block, from its DEF and the layout settings

source flow/settings.tcl
source flow/keepouts.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set failures 0

proc verdict {name passed text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} { incr failures }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}

# Utilization is the cell area without fill over the die less the memories and their halos, with the halos as their union clipped to the die. The frozen outline was sized so that the routed block reaches the target. A routed block must lie within a point of it, and a placed one between the target less the expected growth through the tree and routing, less 0.5 points, and the target.
set keepout [union_area [placed_keepouts]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set used [expr {100.0 * $cell_area / ($width * $height - $keepout)}]
set target [expr {100.0 * $utilization}]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set low [expr {$target - 1.0}]
    set high [expr {$target + 1.0}]
} else {
    set low [expr {$target / $cell_growth - 0.5}]
    set high $target
}
verdict utilization [expr {$used >= $low && $used <= $high}] \
    [format "%.1f%% of %.0f um2 left by the memories and halos (%s, %.1f%% to %.1f%%)" $used [expr {$width * $height - $keepout}] \
        [expr {$routed ? "routed" : "placed"}] $low $high]

# the outline frozen with the RTL
verdict outline [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "die %.2f x %.2f um, frozen at %.2f x %.2f um" $width $height $die_width $die_height]

# outline of 1.5 to 1 within 1%, long side east-west
verdict aspect [expr {$width > $height && abs($width / $height - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "die %.2f x %.2f um, %.3f to 1" $width $height [expr {$width / $height}]]

# The banks sit on the south and north edges flush east, and the weights against the east edge at mid-height, all with their pins facing the middle band.
set plan {
    u_sum_i0* MX south
    u_sum_q0* MX south
    u_sum_i1* R0 north
    u_sum_q1* R0 north
    u_weights* R0 east
}
foreach {pattern orientation edge} $plan {
    set found [lmap inst $memories { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
        verdict memory/$pattern 0 "[llength $found] memories match"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set on_edge [dict get {south 0 north 0 east 0} $edge]
    switch $edge {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        east {
            set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0}]
            set on_edge [expr {[$box xMax] == [$die xMax] && abs([microns $middle]) <= 0.05 * $height}]
        }
    }
    verdict memory/[$inst getName] [expr {[$inst getOrient] eq $orientation && $on_edge}] \
        "[$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]], wanted $orientation on the $edge edge"
}
set flush 0
foreach inst $memories {
    if {[[$inst getBBox] xMax] == [$die xMax]} { incr flush }
}
verdict memory/east [expr {$flush == 3}] "$flush memories flush with the east edge, wanted 3"

# keep-outs, no cell within a memory's keep-out and no memory on another
set intruders {}
foreach memory $memories {
    set keepout [placed_keepout $memory]
    set keep [$memory getBBox]
    foreach inst [$block getInsts] {
        if {$memory eq $inst} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set left [$keep xMin]
            set bottom [$keep yMin]
            set right [$keep xMax]
            set top [$keep yMax]
        } else {
            lassign [lmap value $keepout { expr {round($value * $dbu)} }] left bottom right top
        }
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keepouts [expr {![llength $intruders]}] \
    "[llength $intruders] cells within a memory or its halo of $halo_pin_edge um at the pins and $halo_edge um elsewhere [lrange $intruders 0 4]"

# pin sides
set sides {
    clk west rst_n west adc_* west
    res_* east drain_* east
    ring_* north
    scan_* south
}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set box [$port getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} break
    }
    if {$side ne $wanted} { lappend misplaced "$name ($side)" }
}
verdict pins [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"

# Signals stay on Metal5 and below, in the settings and in every pin and wire, and supplies reach TopMetal1 and no higher.
set layers [[ord::get_db_tech] getLayers]
set routing_order [lmap layer $layers { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
set top_allowed [lsearch $routing_order $top_signal_layer]
set settings_top [lsearch $routing_order [lindex [split $signal_layers -] end]]
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [lsearch $routing_order [[$box getTechLayer] getName]] > [lsearch $routing_order $top_strap_layer]} {
                    lappend high "[$net getName] on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[lsearch $routing_order [[$box getTechLayer] getName]] > $top_allowed} { lappend high "[$port getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
}

# The signal wires' layers are read from the DEF's NETS section. A via up to a higher layer needs a wire or a pin there too.
set file [open $::env(PLACED_DEF)]
set text [read $file]
close $file
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets] {
    if {[lsearch $routing_order $layer] > $top_allowed} { lappend high "signal wire on $layer" }
}
verdict layers [expr {$settings_top <= $top_allowed && $top_allowed == [lsearch $routing_order Metal5] && ![llength $high]}] \
    "signals on $signal_layers, [llength $high] shapes above their layers [lrange $high 0 4]"

# There are eight scan chains from scan_in to scan_out, every scan flop is on one of them, and the chains of one clock are within a few flops of each other. None ends on a synchronizer stage.
# The driver of a net, through buffers, inverter pairs and delay cells.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                return [driver_of [[lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]]
            }
            return $iterm
        }
    }
    if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
    return ""
}

# The input pins that a net reaches through buffers and inverters, and "port" for each port.
proc loads_of {net} {
    if {$net eq "NULL"} { return {} }
    set found [lrepeat [llength [$net getBTerms]] port]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
            foreach pin [$load getITerms] {
                if {[$pin isOutputSignal]} { lappend found {*}[loads_of [$pin getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The clock port that reaches a register, through clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_slgcp* - sg13g2_lgcp* { set net [[$cell findITerm CLK] getNet] }
            default { return "" }
        }
    }
}

# A spare flop is counted apart when its name says so and its scan input and enable are tied low. One that
# has been joined to a chain by a later change is then an ordinary scan flop.
proc spare_flop {inst} {
    if {![regexp {^spare_[0-9]+_} [$inst getName]]} { return 0 }
    foreach pin {SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} { return 0 }
    }
    return 1
}

set followers {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL"} continue
    if {[spare_flop $inst]} {
        incr spare_flops
        continue
    }
    incr scan_flops
    set net [$scan getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set from [expr {[string match *dbBTerm* $driver] ? [$driver getName] : [[$driver getInst] getName]}]
    dict lappend followers $from $inst
}

set lengths {}
set chained 0
set broken {}
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_ring} {incr chain} {
    set current "scan_in\[$chain\]"
    set length 0
    set clocks {}
    set last ""
    while {[dict exists $followers $current] && [llength [dict get $followers $current]] == 1} {
        set last [lindex [dict get $followers $current] 0]
        dict set clocks [clock_port $last] 1
        set current [$last getName]
        incr length
        if {$length > $scan_flops} break
    }
    incr chained $length
    set out [$block findBTerm "scan_out\[$chain\]"]
    set ends [expr {$last ne "" && [driver_of [$out getNet]] ne "" && [[driver_of [$out getNet]] getInst] eq $last}]
    set wanted [expr {$chain < $scan_chains_core ? "clk" : "ring_clk"}]
    if {!$ends || [dict keys $clocks] ne $wanted} { lappend broken "chain $chain ($length flops, clocks [dict keys $clocks], ends at scan_out: $ends)" }
    if {$last ne ""} {
        set functional [lsearch -all -inline -not [loads_of [[$last findITerm Q] getNet]] port]
        if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
            lappend broken "chain $chain ends on [$last getName], a synchronizer stage"
        }
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan [expr {![llength $broken] && $chained == $scan_flops && $spread <= 4}] \
    "chains of $lengths flops, $chained of $scan_flops scan flops chained, $spare_flops spare flops apart, clk chains within $spread flops [lrange $broken 0 3]"

# spare clusters, by name
source flow/spares.tcl
proc examples {items {count 4}} {
    if {![llength $items]} { return "" }
    return " ([join [lrange $items 0 [expr {$count - 1}]] {, }])"
}
set spares {}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> cluster kind]} {
        lappend spares $inst
        dict set clusters $cluster $kind [[$inst getMaster] getName]
    }
}
verdict spares/count [expr {[dict size $clusters] == $spare_clusters}] \
    "[dict size $clusters] clusters of [llength $spares] cells, wanted $spare_clusters"

# Each cluster holds the mix of flow/spares.tcl. Its masters must also give what the physical design notes ask of
# a cluster, so that a change of the mix is held to that too.
set minimum {
    sg13g2_sdfrbpq_* 2 "two scan flip-flops"
    sg13g2_inv_* 1 "an inverter"
    sg13g2_nand2_* 1 "a NAND2"
    sg13g2_nor2_* 1 "a NOR2"
    sg13g2_a*oi_* 1 "an AND-OR-invert"
    sg13g2_xor2_* 1 "an XOR2"
    sg13g2_mux2_* 1 "a MUX2"
}
set off_mix {}
set short {}
dict for {cluster cells} $clusters {
    foreach {kind master} $spare_cells {
        if {![dict exists $cells $kind]} {
            lappend off_mix "spare_${cluster}_$kind missing"
        } elseif {[dict get $cells $kind] ne $master} {
            lappend off_mix "spare_${cluster}_$kind is [dict get $cells $kind]"
        }
    }
    dict for {kind master} $cells {
        if {![dict exists $spare_cells $kind]} { lappend off_mix "spare_${cluster}_$kind extra" }
    }

    set masters [dict values $cells]
    set lacking {}
    foreach {pattern count label} $minimum {
        if {[llength [lsearch -all $masters $pattern]] < $count} { lappend lacking $label }
    }
    set strengths [lsort -unique [lmap master $masters { expr {[regexp {^sg13g2_buf_([0-9]+)$} $master -> drive] ? $drive : [continue]} }]]
    if {[llength $strengths] < 2} { lappend lacking "buffers of two strengths" }
    if {[llength $lacking]} { lappend short "cluster $cluster lacks [join $lacking {, }]" }
}
verdict spares/mix [expr {[dict size $clusters] && ![llength $off_mix] && ![llength $short]}] \
    "[llength $off_mix] cells off the mix[examples $off_mix], [llength $short] clusters below the minimum[examples $short 2]"

# Distance from every register to the nearest spare flop, Manhattan between cell centres. A cluster counts as
# near as its nearer flop, so this is the nearer flop of the nearest cluster.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
set targets {}
foreach inst $spares {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} { lappend targets [$inst getName] {*}[centre $inst] }
}
set farthest 0.0
set register none
set cluster none
set registers 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]] || [regexp {^spare_[0-9]+_} [$inst getName]]} continue
    lassign [centre $inst] x y
    set nearest 1e9
    set near none
    foreach {name spare_x spare_y} $targets {
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set near [lindex [split $name _] 1]
        }
    }
    incr registers
    if {$nearest > $farthest} {
        set farthest $nearest
        set register [string map {\\ ""} [$inst getName]]
        set cluster $near
    }
}
verdict spares/distance [expr {[llength $targets] && $registers && $farthest <= $spare_distance_max}] \
    [format "largest %.1f um (%s, cluster %s) against %.1f um, %d registers, %d spare flops" \
        $farthest $register $cluster $spare_distance_max $registers [expr {[llength $targets] / 3}]]

# Every input of a spare is on a tie of its own cluster, no tie drives more than 8 pins, and no output of a
# spare other than a tie drives anything.
proc sole_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}
set untied {}
set overloaded {}
set in_use {}
foreach inst $spares {
    regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> cluster kind
    foreach iterm [$inst getITerms] {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[string match dff* $kind] && [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isInputSignal]} {
            set tie [sole_driver $net]
            if {$tie eq "" || ![string match spare_${cluster}_tie* [$tie getName]] || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                lappend untied $pin
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {[string match tie* $kind]} {
                if {$loads > 8} { lappend overloaded "$pin ($loads pins)" }
            } elseif {$loads > 0} {
                lappend in_use "$pin ($loads pins)"
            }
        }
    }
}
verdict spares/tied [expr {[llength $spares] && ![llength $untied] && ![llength $overloaded] && ![llength $in_use]}] \
    "[llength $untied] inputs off their cluster's ties[examples $untied], [llength $overloaded] ties over 8 pins[examples $overloaded], [llength $in_use] outputs in use[examples $in_use]"

# Every spare flop is clocked by the core clock through buffers alone, so that a later change needs no clock wire
# and its flop sees every edge. The tree builder takes the spare flops as sinks, so the distance to the cell that
# drives a clock pin is reported, not bounded.
set unclocked {}
set gated {}
set clock_distances {}
foreach inst $spares {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set source [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "clk"} {
        if {[clock_port $inst] eq "clk"} { lappend gated [$inst getName] } else { lappend unclocked [$inst getName] }
        continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {![llength $drivers]} continue
    lassign [centre $inst] x y
    lassign [centre [lindex $drivers 0]] driver_x driver_y
    lappend clock_distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}
set judged [llength $clock_distances]
verdict spares/clock [expr {[llength $targets] && ![llength $unclocked] && ![llength $gated]}] \
    [format "%d of %d spare flops off the core clock%s, %d behind a clock gate%s, largest distance to the cell that drives a clock pin %s" \
        [llength $unclocked] [expr {[llength $targets] / 3}] [examples $unclocked] [llength $gated] [examples $gated] \
        [expr {$judged ? [format "%.1f um" [tcl::mathfunc::max {*}$clock_distances]] : "none, before the tree"}]]

# Every spare is fixed where the committed list has it. A cell that the DEF gives as FIXED reads back as FIRM.
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "views/${level}_spares.csv"}]
set listed {}
if {[file exists $spare_list]} {
    set file [open $spare_list]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line] || [string match cluster,* $line]} continue
        lassign [split $line ,] cluster name master x y orientation
        dict set listed $name [list $master $x $y $orientation]
    }
    close $file
}
set moved {}
set loose {}
set extra {}
foreach inst $spares {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose "$name ([$inst getPlacementStatus])" }
    if {![dict exists $listed $name]} {
        lappend extra $name
        continue
    }
    lassign [dict get $listed $name] listed_master listed_x listed_y listed_orientation
    if {$master ne $listed_master || abs($x - $listed_x) > 0.0005 || abs($y - $listed_y) > 0.0005 || [$inst getOrient] ne $listed_orientation} {
        lappend moved [format "%s %s at %.3f %.3f %s, listed %s at %.3f %.3f %s" $name $master $x $y [$inst getOrient] \
            $listed_master $listed_x $listed_y $listed_orientation]
    }
    dict unset listed $name
}
set missing [dict keys $listed]
verdict spares/fixed [expr {[file exists $spare_list] && [llength $spares] && ![llength $moved] && ![llength $loose] && ![llength $extra] && ![llength $missing]}] \
    "[llength $spares] spares against $spare_list[expr {[file exists $spare_list] ? "" : " (no such file)"}], [llength $moved] moved[examples $moved 2], [llength $loose] not fixed[examples $loose], [llength $missing] missing[examples $missing], [llength $extra] not listed[examples $extra]"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
