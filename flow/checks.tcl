# Checks and figures that several layout stages share

# Every cell is on the supplies, the new buffers too.
proc check_supplies {stage} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend unconnected [$inst getName] }
        }
    }
    if {[llength $unconnected]} { error "$stage: [llength $unconnected] cells are off the supplies, such as [lindex $unconnected 0]" }
}

# One line of figures for the run table: setup at the slow corner, hold at both, standard cell area without fill, cells.
proc report_summary {stage} {
    set area 0.0
    set cells 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    puts [format "summary %s: setup wns %.3f tns %.3f, hold wns slow %.3f fast %.3f, cell area %.0f um2, cells %d" $stage \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner slow] [worst_slack -min -corner fast] $area $cells]
}
