# Loads of a register through the trees that the layout built

# Inverters of the synthesized netlist are logic, so a register's loads stop at them. Inverters that the
# layout added, like its buffers and delay cells, belong to the register's tree.
proc logic_inverters {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set found {}
    foreach {line name} [regexp -all -inline {\n\s*sg13g2_inv_[0-9]+\s+\\?(\S+)\s*\(} $text] {
        dict set found $name 1
    }
    if {![dict size $found]} { error "no inverter found in $netlist" }
    return $found
}

# The loads that a net reaches through the layout's trees, with a port counting as one.
proc loads_of {net} {
    global logic_inverters
    if {$net eq "NULL"} { return 0 }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set cell [[$load getMaster] getName]
        set tree [regexp {^sg13g2_(buf|dlygate)} $cell]
        if {[regexp {^sg13g2_inv} $cell] && ![dict exists $logic_inverters [string map {\\ ""} [$load getName]]]} { set tree 1 }
        if {$tree} {
            foreach pin [$load getITerms] {
                if {[$pin isOutputSignal]} { incr count [loads_of [$pin getNet]] }
            }
        } else {
            incr count
        }
    }
    return $count
}

# the loads of every output of a register
proc register_loads {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { incr count [loads_of [$iterm getNet]] }
    }
    return $count
}
