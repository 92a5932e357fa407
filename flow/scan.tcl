# Scan insertion on the database

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Every flop takes its scan twin, with its scan enable on the scan_en port. The twin has more pins, so it replaces the flop under the flop's name. The scan data pins stay open until the chains are stitched.
proc replace_scan_flops {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        $port connect $enable
    }
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        set name [$inst getName]
        $inst rename "$name.unscanned"
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
        odb::dbInst_destroy $inst
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops replaced by scan flops"
}

# The register whose output feeds only the data pin of one register of the same clock, through buffers if placement added any, as in a synchronizer. The chain keeps the two together, so that it never ends on a first stage and a first stage feeds nothing but its next one.
proc next_stage {inst domain} {
    set sinks [sinks [[$inst findITerm Q] getNet]]
    if {[llength $sinks] != 1} { return "" }
    set sink [lindex $sinks 0]
    if {$sink eq "port" || [[$sink getMTerm] getName] ne "D"} { return "" }
    set next [$sink getInst]
    if {![dict exists $domain [$next getName]] || [dict get $domain [$next getName]] ne [dict get $domain [$inst getName]]} { return "" }
    return $next
}

# The input pins that a net reaches through buffers and inverter pairs, and "port" for each port.
proc sinks {net} {
    if {$net eq "NULL"} { return {} }
    set found [lrepeat [llength [$net getBTerms]] port]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set cell [[$load getMaster] getName]
        if {[regexp {^sg13g2_buf_[0-9]+$} $cell]} {
            lappend found {*}[sinks [[$load findITerm X] getNet]]
        } elseif {[regexp {^sg13g2_inv_[0-9]+$} $cell]} {
            lappend found {*}[sinks [[$load findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Chains follow the placement in bands that run east and west in turn, and each clock's flops are cut into equal chains. Chains 0 to 6 are on clk and chain 7 on ring_clk, as the constraints time them.
proc stitch_scan_chains {band_height} {
    global scan_chains_core scan_chains_ring
    set block [ord::get_db_block]
    set domain {}
    foreach clock {clk ring_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst findITerm SCD] ne "NULL"} { dict set domain [$inst getName] $clock }
        }
    }

    set first 0
    foreach clock {clk ring_clk} chains [list $scan_chains_core $scan_chains_ring] {
        # groups of stages that stay together, in band order
        set followers {}
        dict for {name owner} $domain {
            if {$owner ne $clock} continue
            set next [next_stage [$block findInst $name] $domain]
            if {$next ne ""} { dict set followers [$next getName] $name }
        }
        set units {}
        dict for {name owner} $domain {
            if {$owner ne $clock || [dict exists $followers $name]} continue
            set unit [list [$block findInst $name]]
            while {[set next [next_stage [lindex $unit end] $domain]] ne ""} { lappend unit $next }
            lassign [[lindex $unit 0] getLocation] x y
            set band [expr {int($y / $band_height)}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend units [list $band $along $unit]
        }
        set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]

        set total 0
        foreach unit $units { incr total [llength [lindex $unit 2]] }
        set chain $first
        set length 0
        set previous ""
        set placed 0
        foreach unit $units {
            # A group of stages that would overrun the chain's share by more than it falls short starts the next chain.
            set share [expr {int(ceil(double($total) * ($chain - $first + 1) / $chains))}]
            set size [llength [lindex $unit 2]]
            if {$previous ne "" && $chain < $first + $chains - 1 && $placed + $size > $share && $share - $placed < $placed + $size - $share} {
                end_chain $previous $chain
                puts "scan: chain $chain on $clock, $length flops"
                incr chain
                set length 0
                set previous ""
            }
            foreach inst [lindex $unit 2] {
                if {$previous eq ""} {
                    set source [scan_input $chain $inst]
                } else {
                    set source [[$previous findITerm Q] getNet]
                }
                [$inst findITerm SCD] connect $source
                set previous $inst
                incr length
                incr placed
            }
            set share [expr {int(ceil(double($total) * ($chain - $first + 1) / $chains))}]
            if {$placed >= $share && $chain < $first + $chains - 1} {
                end_chain $previous $chain
                puts "scan: chain $chain on $clock, $length flops"
                incr chain
                set length 0
                set previous ""
            }
        }
        end_chain $previous $chain
        puts "scan: chain $chain on $clock, $length flops"
        incr first $chains
    }
}

# The last flop drives the chain's scan output, in place of the constant that the netlist gave it. The port buffers went in while the output was constant, so the chain's end gets a buffer of its own, placed on its flop.
proc end_chain {inst chain} {
    global port_buffer
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    remove_unread $constant
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_last_$chain"]
        [$inst findITerm Q] connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm X] connect $output
    $port connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
}

# A net that nothing reads goes, with the buffers and tie cells that drove only it.
proc remove_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_(buf_[0-9]+|tielo|tiehi)$} [[[$iterm getInst] getMaster] getName]]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != [llength [$net getITerms]]} return
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { remove_unread $input }
    }
}

# The chain's scan input, through a buffer of its own placed on the chain's first flop. The netlist may leave the unread port without a net, and the port buffers went in before it was read.
proc scan_input {chain inst} {
    global port_buffer
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set input [$port getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $input
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block "scan_first_$chain"]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $net
}
