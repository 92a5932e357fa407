# ECO 2 on the routed readout block: the invalid-sample flag in the drain header, from spare cells and metal

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
set start $results/6_final.odb
set results build/eco2/flow
read_db $start
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# existing signals, found by their registers
proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] drives nothing"
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set last [register {u_window.last$*}]
set tag_last_shot [register {u_window.tag_last_shot$*}]
set invalid_sample [register {u_window.invalid_sample$*}]
set bank_done [register {u_averager.bank_done$*}]
set slot_header [register {u_drain.slot_header\[2\]$*}]

# Header bit 16 is the data word's bit 16 in every header slot of release 1.2, where it is 0. Its net feeds the
# four FIFO entries' bit 16 and the output register's gate.
set push_word_16 [[[register {u_drain.g_buffer\[0\].word\[16\]$*}] findITerm D] getNet]
set moved_loads [lmap iterm [$push_word_16 getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
puts "eco: push_word\[16\] is [$push_word_16 getName], with [llength $moved_loads] loads"

proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} { return "" }
        set net [[$cell findITerm A] getNet]
    }
}
proc nearest_leaf {flop kind} {
    set block [ord::get_db_block]
    set best ""
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] >= 8} continue
        if {$kind eq "clock"} {
            if {![string match clkbuf_* [$cell getName]]} continue
            if {[lsearch -not [lmap iterm $loads { [$iterm getMTerm] getName }] CLK] >= 0} continue
            if {[lsearch -not -regexp [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] {^sg13g2_s?dfr}] >= 0} continue
            if {[clock_root [[$cell findITerm A] getNet]] ne "clk"} continue
        } else {
            if {![regexp {^reset_core_[0-9]+_[0-9]+$} [$cell getName]]} continue
            if {[lsearch -not [lmap iterm $loads { [$iterm getMTerm] getName }] RESET_B] >= 0} continue
        }
        set d [distance [centre $flop] [centre $cell]]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
    }
    if {$best eq ""} { error "eco: no $kind leaf with a free load for [$flop getName]" }
    return $best
}
# The window-side cluster is the one nearest the registers that it reads, and the drain-side one the one nearest
# header bit 16's gate and its loads, whose path from the sum memories is the longest that the change touches.
# The distance from the cluster's flop to its clock leaf counts four times, since that wire loads the leaf and
# slows the clock edge at its other registers, while a data wire has most of the cycle.
proc nearest_cluster {cells taken} {
    set x 0
    set y 0
    foreach cell $cells {
        lassign [centre $cell] cx cy
        incr x $cx
        incr y $cy
    }
    set point [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_[0-9]+)_dff0$} [$inst getName] match cluster] || $cluster in $taken} continue
        set d [expr {[distance $point [centre $inst]] + 4 * [lindex [nearest_leaf $inst clock] 1]}]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $cluster $d] }
    }
    return [lindex $best 0]
}
set window_cluster [nearest_cluster [list $last $tag_last_shot $invalid_sample] {}]
set drain_cluster [nearest_cluster [lmap iterm [$push_word_16 getITerms] { $iterm getInst }] $window_cluster]
puts "eco: window side $window_cluster, drain side $drain_cluster"

proc spare {cluster kind} {
    set inst [[ord::get_db_block] findInst ${cluster}_$kind]
    if {$inst eq "NULL"} { error "eco: no spare ${cluster}_$kind" }
    return $inst
}

# A net of the kit's fanout limit is tapped where its buffer tree still has a free load, nearest the cell that
# reads it.
proc tap {net reader} {
    set best ""
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue candidate]
        set loads [lmap iterm [$candidate getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] < 8} {
            set driver [[$candidate getFirstOutput] getInst]
            set d [distance [centre $driver] [centre $reader]]
            if {$best eq "" || $d < [lindex $best 1]} { set best [list $candidate $d] }
        }
        foreach iterm $loads {
            if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { lappend queue [output_net [$iterm getInst]] }
        }
    }
    if {$best eq ""} { error "eco: [$net getName] has no free load for [$reader getName]" }
    return [lindex $best 0]
}

# Every net whose pins change is routed anew.
global_route -start_incremental -allow_congestion
set changed {}
proc pin {inst name} {
    return [$inst findITerm $name]
}
proc wire_to {iterm net} {
    global changed
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend changed [$old getName]
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    lappend changed [$net getName]
}
proc new_net {name} {
    global changed
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend changed $name
    return $net
}

# Window side: bank_invalid and last_bank_invalid. The two window strobes feed only the nand2, and the bank end is
# its inverse, so that each gains one load.
set flag_open [spare $window_cluster dff0]
set flag_ended [spare $window_cluster dff1]
set bank_invalid [new_net eco2_bank_invalid]
set last_bank_invalid [new_net eco2_last_bank_invalid]
set bank_open [new_net eco2_bank_open]
set bank_end [new_net eco2_bank_end]
set open_clear [new_net eco2_open_clear]
set open_flag [new_net eco2_open_flag]
set open_next [new_net eco2_open_next]
set ended_next [new_net eco2_ended_next]
wire_to [pin $flag_open Q] $bank_invalid
wire_to [pin $flag_ended Q] $last_bank_invalid
wire_to [pin [spare $window_cluster nand2] A] [tap [output_net $last] [spare $window_cluster nand2]]
wire_to [pin [spare $window_cluster nand2] B] [tap [output_net $tag_last_shot] [spare $window_cluster nand2]]
wire_to [pin [spare $window_cluster nand2] Y] $bank_open
wire_to [pin [spare $window_cluster inv1] A] $bank_open
wire_to [pin [spare $window_cluster inv1] Y] $bank_end
wire_to [pin [spare $window_cluster nor2] A] [tap [output_net $invalid_sample] [spare $window_cluster nor2]]
wire_to [pin [spare $window_cluster nor2] B] $bank_invalid
wire_to [pin [spare $window_cluster nor2] Y] $open_clear
wire_to [pin [spare $window_cluster aoi21] A1] $bank_end
wire_to [pin [spare $window_cluster aoi21] A2] $bank_end
wire_to [pin [spare $window_cluster aoi21] B1] $open_clear
wire_to [pin [spare $window_cluster aoi21] Y] $open_next
wire_to [pin [spare $window_cluster inv0] A] $open_clear
wire_to [pin [spare $window_cluster inv0] Y] $open_flag
wire_to [pin [spare $window_cluster mux2] S] $bank_open
wire_to [pin [spare $window_cluster mux2] A0] $open_flag
wire_to [pin [spare $window_cluster mux2] A1] $last_bank_invalid
wire_to [pin [spare $window_cluster mux2] X] $ended_next
wire_to [pin $flag_open D] $open_next
wire_to [pin $flag_ended D] $ended_next

# drain side: frame_invalid and header bit 16
set flag_frame [spare $drain_cluster dff0]
set frame_invalid [new_net eco2_frame_invalid]
set frame_next [new_net eco2_frame_next]
set header_flag [new_net eco2_header_flag]
set push_word [new_net eco2_push_word_16]
wire_to [pin $flag_frame Q] $frame_invalid
wire_to [pin [spare $drain_cluster mux2] S] [tap [output_net $bank_done] [spare $drain_cluster mux2]]
wire_to [pin [spare $drain_cluster mux2] A0] $frame_invalid
wire_to [pin [spare $drain_cluster mux2] A1] $last_bank_invalid
wire_to [pin [spare $drain_cluster mux2] X] $frame_next
wire_to [pin $flag_frame D] $frame_next
wire_to [pin [spare $drain_cluster aoi21] A1] [tap [output_net $slot_header] [spare $drain_cluster aoi21]]
wire_to [pin [spare $drain_cluster aoi21] A2] $frame_invalid
wire_to [pin [spare $drain_cluster aoi21] B1] $push_word_16
wire_to [pin [spare $drain_cluster aoi21] Y] $header_flag
wire_to [pin [spare $drain_cluster inv0] A] $header_flag
wire_to [pin [spare $drain_cluster inv0] Y] $push_word
foreach iterm $moved_loads {
    wire_to $iterm $push_word
}

# Clock and reset of each used flop: the nearest leaf of the clk tree that drives flip-flops alone, fewer than 8,
# with no clock gate above it, and the nearest leaf of the core reset tree, which keeps a free load. A net that
# feeds clock gates lies higher in the tree, about 0.5 ns early.
foreach flop [list $flag_open $flag_ended $flag_frame] {
    lassign [nearest_leaf $flop clock] clock_net clock_distance
    wire_to [pin $flop CLK] $clock_net
    lassign [nearest_leaf $flop reset] reset_net reset_distance
    wire_to [pin $flop RESET_B] $reset_net
    puts [format "eco: %s clocked by %s (%.0f um), reset by %s (%.0f um)" [$flop getName] [$clock_net getName] \
        [expr {$clock_distance / double($dbu)}] [$reset_net getName] [expr {$reset_distance / double($dbu)}]]
}

set used [lsort -unique [list $flag_open $flag_ended $flag_frame {*}[lmap kind {nor2 aoi21 nand2 inv0 inv1 mux2} { spare $window_cluster $kind }] \
    {*}[lmap kind {mux2 aoi21 inv0} { spare $drain_cluster $kind }]]]
set changed [lsort -unique $changed]
puts "eco: [llength $used] spare cells used, [llength $changed] nets with new or lost pins"

# Pins that were open in release 1.2 may lie under other nets' Metal1 and Metal2 wires, which the router would then
# have to move. Those nets are routed anew too.
set boxes [lmap inst $used { $inst getBBox }]
set shape [odb::dbShape]
set blocking {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
        if {$layer ni {Metal1 Metal2}} continue
        foreach box $boxes {
            if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                lappend blocking [$net getName]
                break
            }
        }
        if {[lindex $blocking end] eq [$net getName]} break
    }
}
set changed [lsort -unique [concat $changed $blocking]]
puts "eco: [llength $blocking] nets over the used spares routed anew"
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Routing of the changed nets. Every other net's wires are held as special wiring while the router runs, which
# it neither routes nor moves, and are given back afterwards. Clock nets with the tree's non-default rule stay
# ordinary nets, whose wider spacing the router keeps.
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0 || [$net getNonDefaultRule] ne "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held"
detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# The router's checker, the wiring trace and the antenna rules find nothing.
drt::check_drc -output_file $results/eco_route_check.rpt
set report [open $results/eco_route_check.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
set opens [check_wiring]
set antennas [check_antennas -report_file $results/eco_route_antennas.rpt]
puts "eco route: $markers router markers, $opens wiring faults, $antennas antenna violations"
if {$markers || $opens || $antennas} { error "eco: the routed design is not clean" }
global_connect
check_supplies eco

# the used spares, for the spare check and the record
set file [open $results/used_spares.txt w]
puts $file [join [lsort [lmap inst $used { $inst getName }]] "\n"]
close $file

write_db $results/5_2_route.odb
