# Port cells of the other polarity than the frame's, on the placed design, put back by the frame

source flow/settings.tcl
source flow/timing.tcl
source flow/port_frame.tcl
read_db $::env(PLACED_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# The frame has an inverter where the netlist has a buffer (inverted), the netlist has an inverter pair where the
# frame has a buffer (pair), or it has a lone inverter, as synthesis gives a port that it drives or reads
# inverted (single). Each case takes an output and an input.
set cases {
    res_valid inverted
    adc_window inverted
    drain_valid pair
    drain_ready pair
    ring_out_valid single
    ring_in_valid single
}
set fault [expr {[info exists ::env(FRAME_FAULT)] ? $::env(FRAME_FAULT) : ""}]

# The net that a port reaches through cells of one input whose function is A or !A, with the count of such cells
# and of the inversions among them. Functions come from the Liberty views, not from the cells' names.
proc port_cone {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set net [$port getNet]
    set cells 0
    set inversions 0
    while 1 {
        set next [lmap iterm [$net getITerms] { expr {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) ? $iterm : [continue]} }]
        if {[llength $next] != 1 || ($cells > 0 && [llength [$net getBTerms]])} break
        set inst [[lindex $next 0] getInst]
        set inputs {}
        set function ""
        foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]] {
            if {[get_property $pin direction] eq "input"} { lappend inputs [get_property $pin name] }
            if {[get_property $pin direction] eq "output"} {
                set out [get_property $pin name]
                set function [get_property $pin function]
            }
        }
        if {[llength $inputs] != 1 || $function ni [list $inputs "!$inputs"]} break
        incr cells
        if {$function ne $inputs} { incr inversions }
        set net [[$inst findITerm [expr {$output ? $inputs : $out}]] getNet]
        if {$net eq "NULL"} break
    }
    return [list [$net getName] $cells [expr {$inversions % 2}]]
}

# placed cones, and the frame with the inverted cases' cells as inverters of the same strength
set swapped_frame $::env(SWAPPED_FRAME)
set file [open $swapped_frame w]
foreach entry [read_port_frame] {
    lassign $entry port_name
    if {[dict exists $cases $port_name]} { dict set placed $port_name [port_cone $port_name] }
    if {[dict exists $cases $port_name] && [dict get $cases $port_name] eq "inverted"} {
        lset entry 2 [regsub {_buf_} [lindex $entry 2] _inv_]
        if {[lindex $entry 6] eq "X"} { lset entry 6 Y }
        if {$fault eq "master" && $port_name eq "res_valid"} { lset entry 2 sg13g2_nand2_2 }
    }
    puts $file $entry
}
close $file
set port_frame_file $swapped_frame

# Each port cell is freed as before the frame. The pair and single cases then get inverters in its place.
foreach {port_name kind} $cases {
    set port [$block findBTerm $port_name]
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set net [$port getNet]
    set cell [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    $net setDoNotTouch 0
    $cell setDoNotTouch 0
    $cell setPlacementStatus PLACED
    if {$kind eq "inverted"} continue

    set name [$cell getName]
    set inverter [regsub {_buf_} [[$cell getMaster] getName] _inv_]
    set inner [[$cell findITerm [expr {$output ? "A" : "X"}]] getNet]
    set location [$cell getLocation]
    odb::dbInst_destroy $cell
    set port_cell [odb::dbInst_create $block [$db findMaster $inverter] $name]
    set inverters [list $port_cell]
    if {$kind eq "pair"} {
        set core_cell [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] ${name}_pair]
        set middle [odb::dbNet_create $block ${name}_pair_net]
        lappend inverters $core_cell
    } else {
        set middle $inner
    }
    if {$output} {
        [$port_cell findITerm A] connect $middle
        [$port_cell findITerm Y] connect $net
        if {$kind eq "pair"} {
            [$core_cell findITerm A] connect $inner
            [$core_cell findITerm Y] connect $middle
        }
    } else {
        [$port_cell findITerm A] connect $net
        [$port_cell findITerm Y] connect $middle
        if {$kind eq "pair"} {
            [$core_cell findITerm A] connect $middle
            [$core_cell findITerm Y] connect $inner
        }
    }
    foreach inst $inverters {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}

# cones as the frame gets them
set polarities {{not inverted} inverted}
foreach {port_name kind} $cases {
    dict set given $port_name [port_cone $port_name]
    lassign [dict get $given $port_name] net_name cells polarity
    set cell [[[lindex [[[$block findBTerm $port_name] getNet] getITerms] 0] getInst] getMaster]
    puts "given $port_name ($kind): [$cell getName], $cells cells to $net_name, [lindex $polarities $polarity]"
}

apply_port_frame [dict keys $cases]

# The single case's output loses the inverter behind its port cell, as a frame that dropped it would.
if {$fault eq "polarity"} {
    set cell [[lindex [[[$block findBTerm ring_out_valid] getNet] getITerms] 0] getInst]
    $cell setDoNotTouch 0
    set added [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
    set inner [[$added findITerm A] getNet]
    set middle [[$added findITerm Y] getNet]
    odb::dbInst_destroy $added
    odb::dbNet_destroy $middle
    [$cell findITerm A] connect $inner
    $cell setDoNotTouch 1
}

# Every port cell must be the frame's, at its place and orientation, held, and reach the same net with the same
# polarity as the netlist that the frame was given. A pair must be gone, and any other change must add one inverter.
set failed 0
foreach entry [read_port_frame] {
    lassign $entry port_name cell master x y orientation pin
    if {![dict exists $cases $port_name]} continue
    set kind [dict get $cases $port_name]
    set net [[$block findBTerm $port_name] getNet]
    set iterms [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? $iterm : [continue]} }]
    set inst [[lindex $iterms 0] getInst]
    set found [list [llength $iterms] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [[[lindex $iterms 0] getMTerm] getName] \
        [$inst getPlacementStatus] [$inst isDoNotTouch]]
    set wanted [list 1 $master $x $y [frame_orientation $orientation] $pin FIRM 1]
    lassign [dict get $placed $port_name] placed_net placed_cells
    lassign [dict get $given $port_name] given_net given_cells given_polarity
    lassign [port_cone $port_name] net_name cells polarity
    set expected_cells [expr {$kind eq "pair" ? $placed_cells : $placed_cells + 1}]
    if {$found ne $wanted} {
        puts "FAIL $port_name: cell $found, frame $wanted"
        incr failed
    } elseif {$net_name ne $given_net || $polarity != $given_polarity} {
        puts "FAIL $port_name: reaches $net_name [lindex $polarities $polarity], given $given_net [lindex $polarities $given_polarity]"
        incr failed
    } elseif {$cells != $expected_cells} {
        puts "FAIL $port_name: $cells cells to $net_name, $expected_cells expected ($kind)"
        incr failed
    } else {
        puts "PASS $port_name ($kind): $master at $x $y $orientation, $cells cells to $net_name, [lindex $polarities $polarity]"
    }
}
if {$failed} { error "port frame case: $failed of [dict size $cases] ports wrong" }
