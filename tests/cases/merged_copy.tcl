# Bad input for the fanout check, the placed design with the loads of one register copy moved onto its
# twin. Of the ADC sample copies and the lanes' strobe copies, the pair with the most loads together is
# taken, so that the change holds however synthesis shares the loads.

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
source scripts/fanout_loads.tcl
set logic_inverters [logic_inverters $::env(SYNTH_NETLIST)]

# registers by name without the escapes of DEF
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set registers [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""] $inst
}

# Copy 1 of sample bit k of a lane is bit k + 10 of the capture bus, and the lanes' strobes have copies 0 and 1.
set pairs {}
dict for {name inst} $registers {
    if {[regexp {^u_capture\.lane_([iq])\[([0-9]+)\]$} $name -> bus index] && $index % 20 < 10} {
        lappend pairs [list $name "u_capture.lane_$bus\[[expr {$index + 10}]\]"]
    } elseif {[regexp {^(g_lane\[[0-9]+\]\.u_lane\.(second|mix_first))\[0\]$} $name -> stem]} {
        lappend pairs [list $name "$stem\[1\]"]
    }
}

set best {}
set most -1
foreach pair $pairs {
    lassign $pair kept emptied
    if {![dict exists $registers $emptied]} continue
    set total [expr {[register_loads [dict get $registers $kept]] + [register_loads [dict get $registers $emptied]]}]
    if {$total > $most} {
        set most $total
        set best $pair
    }
}
if {![llength $best]} { error "no pair of register copies found" }

lassign $best kept emptied
set target [[[dict get $registers $kept] findITerm Q] getNet]
set source [[[dict get $registers $emptied] findITerm Q] getNet]
foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $target
    }
}
puts "merged: [string map {\\ ""} [[dict get $registers $kept] getName]] takes the loads of $emptied, $most together"
write_def $::env(BAD_DEF)
