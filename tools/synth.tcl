# Synthesis of the readout block at the slow corner, run by gatesyn

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros $::env(MACROS)
set_thread_count $::env(THREADS)

# libraries, cells first for the units and macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $memory_views/lib/${macro}_slow_1p08V_125C.lib
}

# Wires come from the technology LEF. Without it the library's wire-load model applies, which doubles a large IHP block.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memory_views/lef/$macro.lef
}

# cells the kit's flow avoids, and the obsolete scan flop
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
# The layout flow swaps the scan flops in. Mapped here, they would carry logic on their scan pins.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# Registers keep their names and stored values, and equal registers stay apart. The RTL clones the ADC and strobe registers to limit fanout, and the sign-off check pairs registers with the RTL by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top readout -parameter TONES=$::env(TONES) -parameter POINTS=$::env(POINTS) {*}$::env(RTL)
link_design readout
read_sdc -read_dir /opt/signoff $::env(SDC)

# The layout flow builds the reset trees from the synchronizers' outputs, so synthesis takes those nets as ideal.
# Timed with their fanout, the core reset came late, and synthesis added a copy of its bypass that read the raw
# rst_n beside the synchronizer, which put the pin on clock gate enables.
set_ideal_network [get_nets {core_rst_n ring_side_rst_n}]

# The highest effort takes about three minutes and gave 1.2% fewer cells, and fewer repair buffers after layout.
synthesize -stages $::env(STAGES) -effort max
report_results
report_cell_usage -flat
write_netlist -flat $::env(NETLIST)

# A derivative is the same RTL at its own lane count or window depth, and its netlist module takes the name of its
# wrapper, the design's top (MODULE). The wrapper module of the RTL is not read, so the registers keep the names that
# the layout scripts and the sign-off find.
if {$::env(MODULE) ne "readout"} {
    set file [open $::env(NETLIST)]
    set text [read $file]
    close $file
    if {![regsub -line {^module readout\(} $text "module $::env(MODULE)(" text]} { error "synthesis: no module readout in $::env(NETLIST)" }
    set file [open $::env(NETLIST) w]
    puts -nonewline $file $text
    close $file
}
