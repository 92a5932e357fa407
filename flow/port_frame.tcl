# Port frame: the abstract's pins, the cell on each port's net and that net's wires, as the frame's layout has them

source flow/keepouts.tcl

proc read_port_frame {} {
    global port_frame_file
    set frame {}
    if {$port_frame_file eq ""} { return $frame }
    set file [open $port_frame_file]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend frame $line
    }
    close $file
    return $frame
}

# Every signal pin takes its shape from the committed abstract.
proc place_frame_pins {} {
    global abstract
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $abstract]
    set text [read $file]
    close $file
    set placed 0
    foreach {match name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
        if {[regexp {USE (POWER|GROUND)} $body]} continue
        if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body match layer x1 y1 x2 y2]} {
            error "port frame: no pin shape for $name in $abstract"
        }
        set port [$block findBTerm $name]
        if {$port eq "NULL"} { error "port frame: the design has no port $name" }
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        $pin setPlacementStatus PLACED
        incr placed
    }
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND} && ![llength [$port getBPins]]} { error "port frame: port [$port getName] has no pin" }
    }
    puts "port frame: $placed pins from $abstract"
}

# Pins by side, for a level without a frame. The ADC, clock and reset pins are west at mid-height, the results east
# between bank 0 and the weights near the kernel, and the drain east between the weights and bank 1. The ring pins
# are north-west beside bank 1 and the scan pins south-west beside bank 0.
proc place_side_pins {} {
    global pin_layer_horizontal pin_layer_vertical
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {[[$block getDieArea] dy] / double($dbu)}]
    lassign [placed_keepout [memory u_sum_i0*]] bank_west bank_bottom bank_east bank_top
    lassign [placed_keepout [memory u_weights*]] weights_west weights_bottom weights_east weights_top
    set middle [expr {$height / 2}]
    set_io_pin_constraint -pin_names [port_names clk rst_n adc_*] -region left:[expr {$middle - 120}]-[expr {$middle + 120}]
    set_io_pin_constraint -pin_names [port_names res_*] -region right:$bank_top-$weights_bottom
    set_io_pin_constraint -pin_names [port_names drain_*] -region right:$weights_top-[expr {$height - $bank_top}]
    # The corner strips west of the memory rows are about 66 um wide in readout_short, so the ring and scan pins
    # keep only 8 um from the corner and the keep-outs.
    set_io_pin_constraint -pin_names [port_names ring_*] -region top:8-[expr {$bank_west - 8}]
    set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:8-[expr {$bank_west - 8}]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
    puts "port frame: pins placed by side"
}

proc port_names {args} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$port getName]]} { lappend names [$port getName] }
        }
    }
    return $names
}

# Without a frame, each input port keeps its own buffer: the port's net is held, so that no repair takes the
# buffer out or puts logic on the port. A port whose net reaches more than that buffer, as synthesis may leave it,
# gets one of its own in front of its loads. The scan inputs get theirs from the stitcher, placed on each chain's
# first flop, and stay free, so that the antenna repair can reach their long nets.
proc hold_input_buffers {skipped} {
    global frame_clock_ports port_buffer
    set block [ord::get_db_block]
    set held 0
    set added 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || [$port getName] in $frame_clock_ports} continue
        if {[string match $skipped [$port getName]]} continue
        set net [$port getNet]
        if {$net eq "NULL"} { error "port frame: [$port getName] has no net" }
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set name [string map {[ _ ] _} [$port getName]]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "port_buffer_$name"]
            set inner [odb::dbNet_create $block "port_net_$name"]
            foreach load $loads {
                $load disconnect
                $load connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
            incr added
        }
        $net setDoNotTouch 1
        incr held
    }
    puts "port frame: $held input port buffers held, $added of them added"
}

proc frame_orientation {orientation} {
    return [dict get {N R0 S R180 FN MY FS MX E R270 W R90 FE MYR90 FW MXR90} $orientation]
}

# The one cell on a port's net takes the frame's master and place, and both are held from then on. Where the frame
# has an inverter and the netlist a buffer, or the other way round, an added inverter behind the port cell keeps the
# function. An inverter pair on a net of its own, as the repairs may leave at a port, gives way to the frame's buffer.
proc apply_port_frame {ports} {
    global port_frame_file
    if {$port_frame_file eq ""} return
    set db [ord::get_db]
    set block [ord::get_db_block]
    set applied 0
    foreach entry [read_port_frame] {
        lassign $entry port_name cell master x y orientation pin route
        if {[lsearch -exact $ports $port_name] < 0} continue
        set port [$block findBTerm $port_name]
        set net [$port getNet]
        set loads [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
        if {[llength $loads] != 1} { error "port frame: net of $port_name has [llength $loads] cells" }
        set inst [[lindex $loads 0] getInst]
        set current [[$inst getMaster] getName]
        set kind [regsub {_[0-9]+$} $current ""]
        set frame_kind [regsub {_[0-9]+$} $master ""]
        if {$kind ne $frame_kind && [lsort [list $kind $frame_kind]] ne {sg13g2_buf sg13g2_inv}} {
            error "port frame: $port_name has $current where the frame has $master"
        }
        set output [expr {[$port getIoType] eq "OUTPUT"}]
        set output_pins {sg13g2_buf X sg13g2_inv Y}

        if {$kind ne $frame_kind} {
            set name [$inst getName]
            set inner [[$inst findITerm [expr {$output ? "A" : [dict get $output_pins $kind]}]] getNet]

            # inverter pair
            set partner ""
            if {$kind eq "sg13g2_inv"} {
                set others [lmap iterm [$inner getITerms] {
                    expr {[$iterm getInst] eq $inst || [[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
                }]
                if {[llength $others] == 1 && ![llength [$inner getBTerms]]
                        && [regexp {^sg13g2_inv_} [[[[lindex $others 0] getInst] getMaster] getName]]
                        && [[[lindex $others 0] getMTerm] getName] eq [expr {$output ? "Y" : "A"}]} {
                    set partner [[lindex $others 0] getInst]
                }
            }

            odb::dbInst_destroy $inst
            if {$partner ne ""} {
                set core [[$partner findITerm [expr {$output ? "A" : "Y"}]] getNet]
                odb::dbInst_destroy $partner
                odb::dbNet_destroy $inner
            } elseif {$output} {
                set added [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "${name}_first"]
                set core [odb::dbNet_create $block "${name}_first_out"]
                [$added findITerm A] connect $inner
                [$added findITerm Y] connect $core
            } else {
                set added [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "${name}_second"]
                set core [odb::dbNet_create $block "${name}_second_in"]
                [$added findITerm A] connect $core
                [$added findITerm Y] connect $inner
            }
            if {$partner eq ""} {
                $added setLocation [expr {round($x)}] [expr {round($y)}]
                $added setPlacementStatus PLACED
            }

            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set frame_output [dict get $output_pins $frame_kind]
            if {$output} {
                [$inst findITerm A] connect $core
                [$inst findITerm $frame_output] connect $net
                set loads [list [$inst findITerm $frame_output]]
            } else {
                [$inst findITerm A] connect $net
                [$inst findITerm $frame_output] connect $core
                set loads [list [$inst findITerm A]]
            }
        } elseif {$current ne $master} {
            $inst swapMaster [$db findMaster $master]
        }

        if {[[[lindex $loads 0] getMTerm] getName] ne $pin} { error "port frame: $port_name reaches [$inst getName] at another pin than $pin" }
        $inst setOrient [frame_orientation $orientation]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr applied
    }
    if {$applied != [llength $ports]} { error "port frame: [llength $ports] ports asked for, $applied in the frame" }
    puts "port frame: $applied port cells placed as in the frame"
}

# A port net's wires from the frame's DEF routing statements.
proc encode_frame_route {net route} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path [split [regsub -all { NEW } $route "\n"] "\n"] {
        set tokens [regexp -all -inline {\S+} $path]
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} { error "port frame: [$net getName] has no layer [lindex $tokens 0]" }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
        for {set index 1} {$index < [llength $tokens]} {incr index} {
            set token [lindex $tokens $index]
            if {$token eq "TAPER"} continue
            if {$token eq "("} {
                set values {}
                while {[set token [lindex $tokens [incr index]]] ne ")"} { lappend values $token }
                if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
                if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
            } elseif {$token eq "RECT"} {
                $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
                incr index 6
            } elseif {[set via [$tech findVia $token]] ne "NULL"} {
                $encoder addTechVia $via
            } elseif {[set via [$block findVia $token]] ne "NULL"} {
                $encoder addVia $via
            } else {
                error "port frame: [$net getName] has an unknown word $token in its routing"
            }
        }
    }
    $encoder end
}

# The parts of a box outside a list of cell boxes, cut along its longer side.
proc clip_box {box cells} {
    lassign $box left bottom right top
    set axis [expr {$right - $left >= $top - $bottom ? 0 : 1}]
    set pieces [list [list [lindex $box $axis] [lindex $box [expr {$axis + 2}]]]]
    foreach cell $cells {
        lassign $cell cell_left cell_bottom cell_right cell_top
        if {$cell_left >= $right || $cell_right <= $left || $cell_bottom >= $top || $cell_top <= $bottom} continue
        set low [lindex $cell $axis]
        set high [lindex $cell [expr {$axis + 2}]]
        set kept {}
        foreach piece $pieces {
            lassign $piece from to
            if {$low > $from} { lappend kept [list $from [expr {min($to, $low)}]] }
            if {$high < $to} { lappend kept [list [expr {max($from, $high)}] $to] }
        }
        set pieces [lmap piece $kept { expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]} }]
    }
    return [lmap piece $pieces {
        expr {$axis == 0 ? [list [lindex $piece 0] $bottom [lindex $piece 1] $top] : [list $left [lindex $piece 0] $right [lindex $piece 1]]}
    }]
}

# No cell may sit under the frame's Metal1 and Metal2 wires, which would shut in its pins once the wires are held,
# so those wires get placement blockages, except where they pass over the frame's own cells.
proc block_frame_wires {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set frame [read_port_frame]
    set cells {}
    foreach entry $frame {
        lassign $entry port_name cell master x y orientation
        set size [$db findMaster $master]
        if {$orientation in {N S FN FS}} {
            lappend cells [list $x $y [expr {$x + [$size getWidth]}] [expr {$y + [$size getHeight]}]]
        } else {
            lappend cells [list $x $y [expr {$x + [$size getHeight]}] [expr {$y + [$size getWidth]}]]
        }
    }
    set blocked 0
    set shape [odb::dbShape]
    foreach entry $frame {
        set net [[$block findBTerm [lindex $entry 0]] getNet]
        encode_frame_route $net [lindex $entry 7]
        set wire [$net getWire]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
            if {$layer ni {Metal1 Metal2}} continue
            foreach box [clip_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $cells] {
                odb::dbBlockage_create $block {*}$box
                incr blocked
            }
        }
        odb::dbWire_destroy $wire
    }
    puts "port frame: $blocked placement blockages under the frame's Metal1 and Metal2 wires"
}
