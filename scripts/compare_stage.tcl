# Setup and hold at the D pins of some registers, on the final database with its parasitics at both corners: the
# state-bit register of the kernel unit's compare stage, unless REGISTERS names others

source flow/settings.tcl
source flow/timing.tcl
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

set patterns [expr {[info exists ::env(REGISTERS)] ? $::env(REGISTERS) : {u_kernel.res_state$*}}]
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "compare stage"}]
foreach pattern $patterns {
    set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == D"]
    if {![llength $pins]} { error "$label: no register matches $pattern" }
}
set pins [get_pins -of_objects [get_cells $patterns] -filter "name == D"]
foreach pin $pins {
    set figures {}
    foreach corner $corners {
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
        lappend figures [format "setup %s %.3f hold %s %.3f" $corner $setup $corner $hold]
    }
    puts "$label [get_full_name $pin]: [join $figures {, }] ns"
}
