# Scan chains of a placed or routed readout block, counted in its DEF for the shift simulation

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The scan inputs that a net reaches through buffers, inverters and delay cells.
proc scan_loads {net} {
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
            foreach pin [$load getITerms] {
                if {[$pin isOutputSignal]} { lappend found {*}[scan_loads [$pin getNet]] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        }
    }
    return $found
}

# Whether a net reaches a port through buffers, inverters and delay cells.
proc reaches_port {net name} {
    if {$net eq "NULL"} { return 0 }
    foreach port [$net getBTerms] {
        if {[$port getName] eq $name} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} continue
        foreach pin [$load getITerms] {
            if {[$pin isOutputSignal] && [reaches_port [$pin getNet] $name]} { return 1 }
        }
    }
    return 0
}

# Spare flops, named as such and with their scan input and enable tied low, are on no chain and are counted apart.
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

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[spare_flop $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}

# Each chain is followed from its scan input, one scan flop at a time, until a flop's output feeds no scan
# input. A flop that feeds two is a fault that the simulation could not show.
set plusargs [list "+scan_flops=$scan_flops"]
set forks 0
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_ring} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        puts "FAIL scan-shift: no port scan_in\[$chain\]"
        exit 1
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    set last ""
    while {[llength $loads] == 1 && $length <= $scan_flops} {
        set last [[lindex $loads 0] getInst]
        incr length
        set loads [scan_loads [[$last findITerm Q] getNet]]
    }
    if {[llength $loads] > 1} {
        puts "chain $chain forks after $length flops, at [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
        incr forks
    }
    set ends [expr {$last ne "" && [reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]}]
    puts "scan: chain $chain, $length flops from scan_in\[$chain\], [expr {$ends ? "ending" : "not ending"}] at scan_out\[$chain\]"
    lappend plusargs "+chain$chain=$length"
}
puts "scan: $scan_flops scan flops, $spare_flops spare flops apart"
if {$forks} {
    puts "FAIL scan-shift: $forks chains fork"
    exit 1
}

set file [open $::env(CHAINS) w]
puts $file [join $plusargs \n]
close $file
