# Hand-off views read back as the chip team loads them: the abstract, both timing models and the netlist's ports

source flow/settings.tcl
set views $::env(VIEWS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/$level.lef
set failures 0

proc verdict {name passed text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} { incr failures }
}

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL views: $views/$level.lef has no macro $level"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
verdict lef/size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "%.2f x %.2f um, frozen at %.2f x %.2f um" $width $height $die_width $die_height]

# signal pins, each on its side and that side's layer
set sides {
    clk west rst_n west adc_* west
    res_* east drain_* east
    ring_* north
    scan_* south
}
set layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal north $pin_layer_vertical south $pin_layer_vertical]
set signals {}
set misplaced {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict lappend supplies $name [[$box getTechLayer] getName] }
        }
        continue
    }
    lappend signals [list $name [string tolower [$mterm getIoType]]]
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} break
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == 0} {
                set side west
            } elseif {[$box xMax] == [$master getWidth]} {
                set side east
            } elseif {[$box yMax] == [$master getHeight]} {
                set side north
            } elseif {[$box yMin] == 0} {
                set side south
            } else {
                set side inside
            }
            if {$side ne $wanted || $layer ne [dict get $layers $wanted]} { lappend misplaced "$name ($side, $layer)" }
        }
    }
}
verdict lef/pins [expr {[llength $signals] > 0 && ![llength $misplaced]}] \
    "[llength $signals] signal pins, [llength $misplaced] off their side or layer [lrange $misplaced 0 4]"

# supply pins on TopMetal1 alone
foreach net {VDD VSS} {
    set shapes [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
    set other [lsearch -all -inline -not -exact $shapes $top_strap_layer]
    verdict lef/$net [expr {[llength $shapes] > 0 && ![llength $other]}] \
        "[llength $shapes] shapes, [llength $other] off $top_strap_layer"
}

# Obstructions cover every signal layer, and nothing of the abstract is on TopMetal2, which belongs to the chip.
set covered {}
foreach box [$master getObstructions] {
    lappend covered [[$box getTechLayer] getName]
}
set covered [lsort -unique $covered]
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $covered} { lappend missing $layer }
}
set chip_layer [expr {"TopMetal2" in $covered || "TopMetal2" in [concat {*}[dict values $supplies]]}]
verdict lef/obstructions [expr {![llength $missing] && !$chip_layer}] \
    "on [join $covered {, }], missing [llength $missing] signal layers [join $missing], TopMetal2 [expr {$chip_layer ? "used" : "free"}]"

# Timing models, read line by line. Each timing group is keyed by its pin, related pin, type and its place among the
# pin's groups, and each delay or constraint table is kept with its axes.
proc read_model {path} {
    global level
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set templates [dict create]
    set arcs [dict create]
    set template ""
    set pin ""
    set group -1
    set table ""
    foreach line $lines {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line match template]} {
            dict set templates $template {}
        } elseif {$template ne "" && [regexp {^\s*(variable_[12]|index_[12])\s*(?::\s*(\w+)|\("([^"]*)"\))} $line match key variable values]} {
            dict set templates $template $key [expr {$variable ne "" ? $variable : [split $values ,]}]
        } elseif {[regexp "^\\s*cell \\(\"$level\"\\)" $line]} {
            set template ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line match pin]} {
            set group -1
        } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
            incr group
            set related ""
            set type ""
        } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)"} $line match related]} {
        } elseif {$pin ne "" && [regexp {^\s*timing_type : (\w+)} $line match type]} {
            dict set arcs [list $pin $related $type $group] {}
        } elseif {$pin ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line match table table_template]} {
            set axes [expr {[dict exists $templates $table_template] ? [dict get $templates $table_template] : {}}]
            set values {}
        } elseif {$table ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\)} $line match key points]} {
            dict set axes $key [split $points ,]
        } elseif {$table ne "" && [regexp {^\s*(?:values\()?"(.*)} $line match rest]} {
            lappend values {*}[regexp -all -inline {[-0-9.e]+} $rest]
        } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
            dict set arcs [list $pin $related $type $group] $table [list $axes $values]
            set table ""
        }
    }
    return $arcs
}

# value of a table at a point given for each of its axes, clamped to its range
proc lookup {table points} {
    lassign $table axes values
    set position {}
    set sizes {}
    foreach axis {1 2} {
        if {![dict exists $axes index_$axis]} {
            lappend position 0 0.0
            lappend sizes 1
            continue
        }
        set indices [dict get $axes index_$axis]
        set point [dict get $points [dict get $axes variable_$axis]]
        set point [expr {min(max($point, [lindex $indices 0]), [lindex $indices end])}]
        set step 0
        while {$step < [llength $indices] - 2 && $point > [lindex $indices $step+1]} { incr step }
        set low [lindex $indices $step]
        set high [lindex $indices [expr {min($step + 1, [llength $indices] - 1)}]]
        lappend position $step [expr {$high > $low ? ($point - $low) / ($high - $low) : 0.0}]
        lappend sizes [llength $indices]
    }
    lassign $position row row_part column column_part
    set width [lindex $sizes 1]
    if {[llength $values] != [lindex $sizes 0] * $width} { error "views: a table has [llength $values] values for [join $sizes x]" }
    set value 0.0
    foreach {r rw} [list $row [expr {1 - $row_part}] [expr {min($row + 1, [lindex $sizes 0] - 1)}] $row_part] {
        foreach {c cw} [list $column [expr {1 - $column_part}] [expr {min($column + 1, $width - 1)}] $column_part] {
            set value [expr {$value + $rw * $cw * [lindex $values [expr {$r * $width + $c}]]}]
        }
    }
    return $value
}

set models [dict create]
foreach corner {slow fast} {
    dict set models $corner [read_model $views/${level}_$corner.lib]
}

# Every signal port has an arc against its clock in both models: a period or pulse width on the clocks, a setup,
# recovery or clock-to-output arc on every other port.
foreach corner {slow fast} {
    set arcs [dict get $models $corner]
    set missing {}
    foreach signal $signals {
        lassign $signal name direction
        set clock [expr {[string match ring_* $name] || $name in {scan_in[7] scan_out[7]} ? "ring_clk" : "clk"}]
        if {$name in {clk ring_clk}} {
            set wanted {min_pulse_width minimum_period}
        } elseif {$direction eq "output"} {
            set wanted {rising_edge}
        } else {
            set wanted {setup_rising recovery_rising}
        }
        set found 0
        foreach key [dict keys $arcs] {
            lassign $key pin related type
            if {$pin eq $name && $related eq $clock && $type in $wanted} { set found 1 }
        }
        if {!$found} { lappend missing "$name ($clock)" }
    }
    verdict liberty/$corner/arcs [expr {[llength $signals] > 0 && ![llength $missing]}] \
        "[expr {[llength $signals] - [llength $missing]}] of [llength $signals] signal ports with an arc against their clock [lrange $missing 0 4]"
}

# The fast model's clock-to-output lies below the slow model's on every output, at a clock transition of 50 ps and a
# load of 100 fF. The largest ratio and the range for drain_valid are printed.
set compared 0
set faster 0
set worst 0.0
set drain {}
dict for {key tables} [dict get $models slow] {
    lassign $key pin related type
    if {$type ne "rising_edge"} continue
    foreach table {cell_rise cell_fall} {
        if {![dict exists $tables $table]} continue
        incr compared
        if {![dict exists [dict get $models fast] $key $table]} continue
        set point {input_net_transition 0.05 total_output_net_capacitance 0.1}
        set slow [lookup [dict get $tables $table] $point]
        set fast [lookup [dict get [dict get $models fast] $key $table] $point]
        if {$fast < $slow} { incr faster }
        set worst [expr {max($worst, $fast / $slow)}]
        if {$pin eq "drain_valid"} { lappend drain $fast $slow }
    }
}
verdict liberty/fast-below-slow [expr {$compared > 0 && $faster == $compared}] \
    [format "%d of %d clock-to-output tables faster at the fast corner, largest fast/slow ratio %.2f" $faster $compared $worst]
if {[llength $drain]} {
    set fast [lmap {fast slow} $drain { set fast }]
    set slow [lmap {fast slow} $drain { set slow }]
    puts [format "drain_valid clock-to-output: fast %.2f to %.2f ns, slow %.2f to %.2f ns" \
        [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
}

# Port timing by group, for the integration notes: the setup and hold times at a clock transition of 50 ps and a
# data transition of 100 ps, and the clock-to-output range at the load of the functional constraints.
set file [open constraints/readout_func.sdc]
set loads {}
foreach {match load patterns} [regexp -all -inline {set_load ([0-9.]+) \[get_ports \{([^\}]*)\}\]} [read $file]] {
    foreach pattern $patterns { lappend loads [string map {[ \\[ ] \\]} $pattern] $load }
}
close $file
foreach corner {slow fast} {
    set report [dict create]
    dict for {key tables} [dict get $models $corner] {
        lassign $key pin related type
        set group "[regsub {\[\d+\]$} $pin {}] $related"
        set load 0.0
        foreach {pattern value} $loads {
            if {[string match $pattern $pin]} { set load $value }
        }
        set point [dict create input_net_transition 0.05 total_output_net_capacitance $load \
            related_pin_transition 0.05 constrained_pin_transition 0.1]
        foreach {table} [dict keys $tables] {
            set value [lookup [dict get $tables $table] $point]
            if {$type eq "rising_edge"} {
                dict lappend report $group "output [expr {$load * 1000}]" $value
            } elseif {$type in {setup_rising recovery_rising hold_rising removal_rising}} {
                dict lappend report $group [lindex [split $type _] 0] $value
            }
        }
    }
    dict for {group values} $report {
        set text {}
        foreach kind [lsort -unique [dict keys $values]] {
            set numbers [lmap {name value} $values { expr {$name eq $kind ? $value : [continue]} }]
            if {[string match output* $kind]} {
                lappend text [format "clock-to-output at %.0f fF %.2f to %.2f ns" [lindex $kind 1] \
                    [tcl::mathfunc::min {*}$numbers] [tcl::mathfunc::max {*}$numbers]]
            } else {
                lappend text [format "%s %.2f ns" $kind [tcl::mathfunc::max {*}$numbers]]
            }
        }
        puts "port $corner [lindex $group 0] on [lindex $group 1]: [join $text {, }]"
    }
}

# The netlist's ports equal the abstract's signal pins, names and directions.
set file [open $views/$level.v]
set text [read $file]
close $file
set ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
    if {[regexp {\[(\d+):(\d+)\]} $range match high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend ports [list "$name\[$bit\]" $direction] }
    } else {
        lappend ports [list $name $direction]
    }
}
set netlist_only [lmap port $ports { expr {$port ni $signals ? [lindex $port 0] : [continue]} }]
set lef_only [lmap signal $signals { expr {$signal ni $ports ? [lindex $signal 0] : [continue]} }]
verdict netlist/ports [expr {[llength $ports] > 0 && ![llength $netlist_only] && ![llength $lef_only]}] \
    "[llength $ports] ports, [llength $netlist_only] not in the abstract [lrange $netlist_only 0 4], [llength $lef_only] missing [lrange $lef_only 0 4]"

if {$failures} {
    puts "FAIL views: $failures checks failed"
    exit 1
}
puts "PASS views"
